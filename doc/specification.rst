Specification
=============

Komatiite-HBMC is the request side of one HBM3 controller in ASAP7. It takes
64-byte line requests from eight fabric ports, steers each line to one of
eight channels, splits it into two 32-byte halves, one per pseudo-channel,
and schedules the DRAM commands of each pseudo-channel. A line is released to
the data-path block once every half that it requested has been issued (a
write) or has returned a good ECC status (a read). Data buffers and ECC are in
the data-path block, not here.

The top level ``hbmc`` holds the port stages, the crossbar, eight join slices
with their slot-context SRAMs and eight completion captures. It contains
eight instances ``u_chan0`` to ``u_chan7`` of one hardened channel partition
``hbmc_chan``, which holds the input queue and the two pseudo-channel
schedulers of its channel. Every port and register that you can see is given
in Interface.

Data flow
---------

A line passes through the units below in order.

.. list-table::
   :header-rows: 1

   * - step
     - unit
     - level
     - clock
     - function
   * - 1
     - port stage (one per port)
     - ``hbmc``
     - fclk
     - registers the request, checks parity, region and mask, decodes the
       channel, bank, row and column, and holds up to two decoded requests
   * - 2
     - crossbar
     - ``hbmc``
     - fclk
     - one round-robin arbiter per channel, one grant per channel per cycle,
       given only against a free slot and input-queue credit
   * - 3
     - join slice (one per channel)
     - ``hbmc``
     - fclk
     - allocates one of 64 slots, writes the slot context into its SRAM,
       sends the line to its partition, tracks each half, replays failed
       reads and releases complete lines
   * - 4
     - completion capture (one per channel)
     - ``hbmc``
     - pclk\ *c*
     - registers the write-issue tags and ECC status of its channel and
       carries them to fclk
   * - 5
     - input queue
     - ``hbmc_chan``
     - fclk to pclk
     - dual-clock FIFO of 32 lines
   * - 6
     - splitter
     - ``hbmc_chan``
     - pclk
     - registers the head line and writes one half per set mask bit into
       the queue of its pseudo-channel
   * - 7
     - command queue (two)
     - ``hbmc_chan``
     - pclk
     - ``QUEUE_DEPTH`` entries with an age matrix
   * - 8
     - bank state (two)
     - ``hbmc_chan``
     - pclk
     - open row and timers of each of the 32 banks, pseudo-channel timers,
       per-bank refresh and recovery after reset
   * - 9
     - command pick (two)
     - ``hbmc_chan``
     - pclk
     - picks the oldest issuable row hit for the column slot and the oldest
       issuable miss for the row slot, in one cycle
   * - 10
     - ring node (one per level instance)
     - both
     - rclk
     - passes ring packets and reaches the level's registers by handshake

A write line is complete when the write-issue tag of each requested half has
come back through the capture. A read line is complete when each requested
half has returned ECC ok, or has failed for good, in which case the line is
released poisoned.

The peak rate is one line per channel per pclk cycle. Each pseudo-channel
then issues one column command per cycle, and a 32-byte burst on 32 bits at
6.4 Gb/s lasts exactly one pclk cycle of 1.25 ns. The eight ports offer
8 x 1.06 = 8.48 G lines/s against 8 x 0.8 = 6.4 G lines/s of channel
capacity, so a port stage must accept one request per fclk cycle and the
crossbar must grant in one cycle. With a single request per port,
head-of-line blocking limits uniform random traffic to 0.618 of the port rate,
which is 82% of the line rate. The second port-stage entry, which can be
granted ahead of an older entry that waits for another channel, raises that
rate. The workload run of the bench measures it (section Measured).

Pipeline and latencies
----------------------

Request pipeline
^^^^^^^^^^^^^^^^

The table follows a request that is accepted at fclk edge 0 and granted at
once.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - ``valid`` and ``ready`` are both 1. The port's input register captures
       the request.
   * - 1
     - The request is decoded into a port-stage entry. In the cycle that
       follows, the entry is offered to the crossbar, which grants it.
   * - 2
     - The grant is registered at the crossbar's output for the channel and
       the allocation notice in the port (``alloc_valid`` is 1 from edge 2 to edge 3).
   * - 3
     - Allocation. The slot context is written into the SRAM, the slot flops
       are set and the line register toward the partition is loaded.
   * - 4
     - The partition registers the line at its input.
   * - 5
     - The line is written into the input queue.

The bound of finding R1 in the design review of the architecture plan is
read as follows. A request that is granted at once is in its input queue at
edge 5, five cycles after acceptance. A request that waits is in its input
queue three edges after its grant, so within five cycles of the grant. The
bound cannot be held from acceptance for every request. ``ready`` is a
register output, because the two 420 ps port budgets leave about 75 ps of the
943 ps cycle between ``valid`` and ``ready`` once the clock uncertainty is
taken off, so a port cannot refuse a request by its channel. When ports 0, 1 and 2 all send to one channel at
edge 0, the grants come at edges 2, 3 and 4, and the third line is queued at
edge 7. A grant is given only against a free slot and input-queue credit, so
a request never waits after its grant. The bench measures the wait of every
request from acceptance and from its grant, and prints the worst wait.

Partition pipeline
^^^^^^^^^^^^^^^^^^

On the pclk side, the input queue's write pointer passes a two-flop
synchronizer, so the splitter sees a line two to three pclk edges after it was
written. The splitter holds one line in a register, with one pending bit per
pseudo-channel that the mask names. At each edge, each pending half is written
into its queue if that queue has a free entry, and its bit is cleared. The
splitter takes the next line from the input queue at the edge where no half of
the held line is left over, so a line leaves the input queue one edge before
its halves enter the command queues, and one line per cycle passes while both
queues have room. The register keeps the input queue's read mux out of the
enqueue look-ups of the bank state and the queue, which would otherwise be the
worst pclk path of the partition.

Each queue entry carries registered row-hit and bank-ready bits. The row
compare and every timer check are made in the cycle before, so the pick has
only this path in its cycle: the eligible bit of each entry (hit, ready, lag
mask, starvation hold and refresh block), the age-matrix select of the oldest
eligible entry, and a one-hot read of the winner into the command registers.
The picked entry leaves the queue at the same edge. Row hits to alternating
bank groups therefore issue on consecutive cycles. A half written into its
queue at edge *n* has its bits registered at edge *n* + 1 and can issue at
edge *n* + 2 at the earliest, so the pick itself takes one cycle and the
compare the cycle before it.

Because the registered bits lag the bank state by one cycle, the pick masks
every entry that the commands of the previous edge affect:

* after an ACT or PRE, every entry of that bank,
* after a column command, every entry of that bank group (``T_CCD_L``) and
  every column entry of the opposite direction (``T_WTR_S``, ``T_WTR_L``,
  ``T_RTW``),
* after an ACT, every other ACT (``T_RRD_S``, ``T_RRD_L``, ``T_FAW``),
* after a PREA or REF, every entry.

The mask can only hold a command back for one cycle. It never lets a command
through early. In the same cycle the row slot never takes the bank that the
column slot takes, and a younger entry never issues before an older entry to
the same bank, row and column.

The column slot takes the oldest entry that hits its open row and whose
column command is allowed. The row slot takes the oldest miss whose command is
allowed, with an ACT for a closed bank or a PRE for a bank open on another row.
Refresh has priority in the row slot. When the oldest entry of a queue reaches
its ``AGE_LIMIT`` count (Interface, Partition registers), the queue issues
commands only for that entry until it has issued, so a read behind a stream of
writes, or a miss behind a stream of hits, completes in bounded time. Refresh
goes on during the hold.

Release pipeline
^^^^^^^^^^^^^^^^

The table follows a line whose last half reports at fclk edge 0, on a
release port that is free, with no other release or replay of the channel
waiting.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - The slice applies the completion event. The last half is done and the
       slot is complete.
   * - 1
     - The release search registers the slot.
   * - 2
     - The SRAM reads the slot context.
   * - 3
     - The first entry of the output buffer takes the release, and
       ``rel_valid`` is 1 from this edge until the transfer.
   * - transfer + 1
     - The slot flops clear and the slot is free.

The event comes through the completion capture. A tag or ECC status that the
capture registers at pclk edge *t* is written into the event FIFO at edge
*t* + 1. The write pointer then passes its two-flop synchronizer and the
event register, so the event is applied at the fourth fclk edge after pclk
edge *t* + 1 and ``rel_valid`` rises at the seventh. When the first fclk edge
after *t* + 1 comes too close to it for the synchronizer, each step is one
edge later. The output buffer adds no edge, because its first entry loads
straight from the SRAM output when it is empty or being transferred.

The output buffer has two entries. The first drives the port, and the second
takes a release read while the port waits. A release read is issued only
while the second entry is empty, or while it will be emptied at the read's
edge, which is known from the buffer's registers. The read therefore never
waits for ``rel_ready``, which goes only to the buffer's flops. While
``rel_ready`` is 1 and complete lines wait, one release is transferred at
every edge, and a replay's SRAM read can take the place of one of them.
While ``rel_ready`` is 0 the port holds its release, the second entry holds
the next, one more read waits on the SRAM output, and the other complete
lines wait in their slots.

Slots and replays
-----------------

Each join slice owns 64 slots. The slot context that the release needs and a
replay reads is kept in the slice's 64 x 64 SRAM. The word holds the host ID
(32 bits), port (3), write bit (1), bank (5), row (15), column (5) and three
parity bits. The state that changes during a line's life is kept in flops.

.. list-table::
   :header-rows: 1

   * - slot flop
     - meaning
   * - busy
     - the slot belongs to a request
   * - write, mask
     - copy of the request's write bit and half mask
   * - done (per half)
     - the half has reported
   * - replay pending (per half)
     - the half failed ECC and waits for a replay
   * - replays left
     - replays that the line can still make
   * - write seen
     - a write to the channel was allocated after this read
   * - status
     - 0 ok, 1 poisoned, 2 request error, 3 aborted
   * - complete
     - every half has reported and the slot waits for its release

Join
^^^^

At allocation a line request sets busy, write, mask, a status of ok and
replays left (from ``RETRY_LIMIT``), and clears the other flops. A request
with an error, or one granted to a closed channel, is written into the SRAM
and is complete at once with status 2 or 3. It never reaches the partition.

The completion capture delivers the partition's tags and the data path's ECC
status to the slice as events, at most one entry per pclk cycle. Each event
names a slot and a half.

.. list-table::
   :header-rows: 1

   * - event
     - action
   * - write tag
     - the half is done
   * - ECC ok
     - the half is done
   * - ECC fail, write seen set or no replays left
     - the half is done and the line is poisoned
   * - ECC fail otherwise
     - replays left is decremented and the half waits for a replay
   * - any event for a half with nothing outstanding
     - dropped

Fails of both halves in one cycle are applied half 0 first, so the line gets
at most ``RETRY_LIMIT`` replays whichever cycles its statuses share.

Events are dropped while the channel is in pclk reset or draining, but not
while it is merely disabled.

Write-seen flag
^^^^^^^^^^^^^^^

A replay reads the DRAM again, so it would return a later write's data if that
write had issued in the meantime. At the allocation edge of a write line, the
slice therefore sets write seen on every busy read slot of the channel. A read
that fails with write seen set is poisoned instead of replayed. Writes with a
request error or an abort never reach the DRAM and do not set the flag.

Replay
^^^^^^

One replay is in flight per slice. The slice picks a slot with a replay
pending, reads its context from the SRAM into a holding register and asks the
crossbar for a grant. The replay is granted like a request, against
input-queue credit and ahead of the ports. At most one grant per channel is
given in a cycle, so a replay and a write of the same channel are never
allocated at the same edge. At the allocation edge of the replay, write seen
is tested again. If it was set in the meantime, the replay is cancelled, the
half counts as reported and the line is poisoned. Otherwise the line register
is loaded with a line whose mask names only the failed half. The replay is
queued behind every line granted before it.

Release
^^^^^^^

A slot is complete when every requested half is done and no replay is pending.
A line that has a failed half is therefore released poisoned only after its
other half has reported too, including a replay of that half in flight. Until
then the slot stays busy, so no status can reach a new owner of the slot.

Complete slots wait in turn for the SRAM read port, which replays have first.
The slice reads the host ID, port and write bit into the release port's
output buffer (see Release pipeline), which presents the release until the
data path takes it. The slot is free from the edge after the release transfer
and can then be offered again to the crossbar.

Crossbar and credits
--------------------

Each port offers both of its waiting entries to the crossbar in every cycle.
When both entries are for one channel, only the older is offered, which keeps
the acceptance order within a channel. The ports see no channel state: each
entry bids for its channel, and the channel's arbiter qualifies the bid
against its slot FIFO, its queue credit and the channel's state, all held at
the centre, so the arbitration path fits in one cycle.

Each channel has one round-robin arbiter over the eight ports and the slice's
replay request, and the replay wins. A candidate can be granted when the
channel's slot FIFO holds a free slot and one of the following holds: the
request has an error, the channel is closed, or the channel has queue credit.
The granted request takes the slot at the head of the FIFO. The slice refills
the FIFO, ``SLOT_FIFO_DEPTH`` = 5 deep, from its free slots.

The queue credit of a channel starts at 32, the depth of the input queue. A
line or replay grant spends one, and each ``line_credit`` pulse from the
partition returns one, as does each replay that the slice cancels. The
counter is set back to 32 while the crossbar's copy of the slice's pclk reset
view is up, because that reset empties the queue. Every line in flight
between the grant and the queue is counted, so a granted line always finds
space.

Return path
^^^^^^^^^^^

The slices and the partitions stand up to 230 um from the centre of the
band, and a wire of that length takes about 230 ps at the slow corner. The
arbitration takes about 480 ps of the 943 ps cycle, so no register that it
reads may take its input from the far end of the band in the same cycle. The
placer draws a register toward the slice that updates it, and a path from
such a register through the arbitration and back would cross the band twice
in one cycle.

Every update from a slice or a partition therefore passes one register at
the slice and one at the centre before it reaches the state that the
arbitration reads, and that state is loaded only from these copies at the
centre and from the arbiter's own grants. The copy at the centre loads on
every edge, so no clock gate there takes an enable from the far end.

.. list-table::
   :header-rows: 1

   * - update
     - register at the slice
     - copy at the centre
     - state that the arbitration reads
     - edges from the slice's register to the state
   * - free slot offered
     - ``slot_push``, ``slot_push_id``
     - ``slot_push_centre``, ``slot_push_id_centre``
     - slot FIFO and its count
     - 2
   * - replay request
     - ``replay_req``
     - ``replay_req_centre``
     - ``replay_here``
     - 2
   * - replay cancelled, its credit back
     - ``replay_cancel``
     - ``replay_cancel_centre``
     - queue credit
     - 2
   * - channel open (partition enabled, out of reset, not draining)
     - ``chan_open``
     - ``chan_open_centre``
     - ``open_here``, with the top's ``ENABLE``
     - 2
   * - pclk reset seen (two-flop synchronizer in the slice)
     - ``chan_reset_slice``
     - ``chan_reset_centre``
     - queue credit and ``spent`` held
     - 2
   * - queue entry freed (``line_credit`` from the partition)
     - ``credit_return_slice``
     - ``credit_return_centre``
     - queue credit
     - 2

The top's ``ENABLE`` register stands at the centre and feeds the ports and
``open_here`` directly. A port accepts a request at the edge after
``ENABLE`` is set and offers it at the next edge, by which ``open_here`` has
taken ``ENABLE``, so a request that a port accepts always finds its channel
open as far as ``ENABLE`` goes. Through the slice, ``ENABLE`` would reach
``open_here`` one edge too late. ``STATUS`` shows a channel open with
``ENABLE`` and the slice's ``chan_open``.

The grant path is not changed: the grant register at the centre drives the
slice, which allocates at the next edge, so the request pipeline keeps its
five edges from acceptance to the input queue.

Slot FIFO depth
^^^^^^^^^^^^^^^

The slice counts the slots that it has offered and the crossbar has not yet
granted to it, in the FIFO or on their way to it, and offers a slot only
while that count, less a grant that it sees at the edge, stays below
``SLOT_FIFO_DEPTH``. A slot that the crossbar gives at edge *G* is replaced
four edges later. The grant register holds it from *G*, and the slice
allocates at *G* + 1 and registers a new free slot in ``slot_push`` at the
same edge. The copy at the centre takes the new slot at *G* + 2 and the FIFO
at *G* + 3, so the arbitration can give it at *G* + 4 at the earliest. Four
grants in a row, at *G* to *G* + 3, therefore take four slots that were all
in the slice's count at *G*: one in the FIFO at each arbitration, and one
each in the grant register, ``slot_push`` and ``slot_push_centre``. One grant
per cycle needs a depth of at least four. A depth of five gives one slot more
than the loop needs. At one grant per cycle the FIFO then holds two slots at
each arbitration, so one cycle in which the slice offers no slot, because its
search found no free one, costs no grant. The FIFO never holds more than
``SLOT_FIFO_DEPTH`` slots, because the slice's count includes every slot in
it. With a depth of three, a channel is left without a slot in cycles where
it has queue credit and a request waits, and the bench's ``+test=contention``
fails.

Queue credit
^^^^^^^^^^^^

The credit round trip is about 15 fclk cycles (14 ns). It consists of three
edges from the grant to the queue, two to three pclk edges for the write
pointer, one for the splitter, and about seven fclk edges for the read
pointer, the freed pulse, its register in the partition, ``line_credit``'s
register at the slice and its copy at the centre. At one line per pclk cycle a
channel takes about 11.3 lines in that time (14 ns at 0.8 lines per ns), so
32 credits cover the loop with about 20 to spare, and the extra edge of the
return holds back about 0.8 of a line more. The counter must not start above
32, the input queue's real depth, because a credit beyond the depth would
let a line reach a full queue. With 16 credits the crossbar reached 88.8% of channel capacity
under uniform random traffic from eight saturated ports, and about 92% with
deeper credit, in a cycle-level bench of the port stages and the crossbar.
The queue therefore holds 32 lines, so that short bursts of grants to one
channel are not cut off by the credit loop.

Channel resets
^^^^^^^^^^^^^^

A request for a channel that is disabled, in reset or draining is granted at
once as aborted: it takes a slot, is complete at its allocation and never
reaches the partition. The crossbar decides between a line and an abort on
``open_here``. It sees the top's ``ENABLE`` one edge after the register
changes, and the partition's ``ENABLE``, the pclk reset and the drain two
edges after the slice's ``chan_open``, which follows ``line_open`` by one edge
and the slice's reset synchronizer by one. The slice decides again on its own
view: a line grant that reaches it while it sees the channel in reset or
draining is written as aborted and sends nothing to the partition. A line
granted in the few edges after a partition's ``ENABLE`` is cleared still goes
to the partition, which completes it as it does the lines it holds. Let *S*
be the edge at which the slice's synchronizer shows a pclk reset, and *F* the
edge at which it shows the reset end.

No line is granted into a partition queue that is being reset:

* The slice's ``chan_open`` falls at *S* + 1 and ``open_here`` at *S* + 3;
  ``replay_req`` falls at *S* + 1 and ``replay_here`` at *S* + 3. A line or
  replay that the crossbar grants on its old view is granted at *S* + 3 at
  the latest and reaches the slice while the slice sees the channel in reset
  or draining, from *S* until at least ``DRAIN_CYCLES`` (16 or more) edges
  after *F*, so the slice aborts the line and drops the replay. The reset's
  abort clears every pending replay, and the slice takes no ECC status while
  the channel is closed, so it asks for no replay before the channel opens
  again.
* A line that the slice allocated before *S* reaches the input queue at
  *S* + 2 at the latest. Its slot is aborted by the slice at *S* + 1,
  because it is busy and not complete, and the reset flushes the line or the
  queue drops it.
* The queue's write side enters reset within one edge of *S*, because the
  partition brings the same pin into fclk through two flops, and leaves it
  about two pclk and two fclk edges after the pin rises, within about five
  edges of *F*. The channel opens again only after the drain, at least 16
  edges after *F*, and after the partition's ``ENABLE`` has been set again,
  so the first line after the reset finds the write side out of reset.

The credit count is right across a pclk reset of the channel:

* ``chan_reset_centre`` is up from *S* + 2 to *F* + 1, so the counter is
  held at 32, and ``spent`` at 0, at every edge from *S* + 3 to *F* + 2.
  The shortest reset, four pclk cycles, gives *F* - *S* of at least four,
  so the hold covers at least four edges.
* From *S* + 3 on, ``open_here`` and ``replay_here`` are 0 until the
  channel opens again, so the crossbar spends no credit while the hold lasts.
  The hold forgets every line and replay granted at *S* + 3 or earlier whose
  credit has not come back, and the reset flushes each of them, the queue
  drops it or the slice aborts it.
* The partition gates ``line_credit`` with its queue's write-side reset, so
  the last credit pulse from before the reset is on ``line_credit`` in the
  cycle that begins at *S* at the latest. It reaches
  ``credit_return_slice`` at *S* + 1, its copy at *S* + 2 and the counter at
  *S* + 3, where the hold overwrites it. At the end of the reset the write side's copy of
  the read pointer and the read pointer are both 0, so no pulse follows.
* After *F* + 2 no line is granted until the channel opens again, so the
  counter starts from 32 with an empty queue, and every later spend and
  pulse belongs to a line granted after the reset.

An fclk reset clears the counter to 32, the copies at the centre and the
slices' registers, and empties the queue, all at once.

Address map
-----------

The field positions are given in Interface, section Address map. One
controller covers 16 GiB, which is 2\ :sup:`34` bytes or 2\ :sup:`28` lines of
64 bytes, so bits 27 to 0 of the 58-bit line address select a line and bits
57 to 28 must match ``REGION_BASE``. The 28 bits are spent as follows:

* 3 bits of channel, for eight channels,
* 5 bits of bank for 32 banks per pseudo-channel (stack ID, bank group and
  bank in its group),
* 5 bits of column, because a 1 KiB row of a pseudo-channel holds 32 bursts
  of 32 bytes,
* 15 bits of row, the rest.

Each pseudo-channel holds 32 x 2\ :sup:`15` x 1 KiB = 1 GiB, and the 16
pseudo-channels hold 16 GiB.

The channel bits are lowest, so a sequential stream visits the eight channels
in turn. The bank-group bits come next, so each channel sees the four bank
groups of one stack ID in turn. Because ``T_CCD_L`` is two cycles and
``T_CCD_S`` one, this lets the stream issue one column command per cycle. The
column bits follow, so the stream stays in one row of each of those four banks
for 128 lines per channel. Stack ID and bank sit above the column.

Any stride that is a multiple of eight lines stays in one channel. The fold
XORs groups of three row bits into the channel for each bit set in
``CHAN_FOLD``, which spreads strides of whole rows (8,192 lines, 512 KiB, and
their multiples) over the channels.

Registers
---------

The registers are listed in Interface, sections Register ring, Top registers
and Partition registers. Each register lives in the clock domain that uses
it, and the ring node reaches it by a request and acknowledge handshake, so a
ring write takes effect at one edge of that domain, all its bits together.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - contents
   * - ``hbmc``
     - fclk
     - port enable, region base, channel fold, retry limit, drain interval,
       channel status
   * - ``hbmc_chan`` *c*
     - pclk\ *c*
     - channel enable, refresh enable, DRAM timings, refresh interval, age
       limit, queue status

DRAM timing defaults
--------------------

The register defaults (Interface, section Partition registers) are starting
values for an HBM3 device at 6.4 Gb/s. At that rate the DRAM clock runs at
1.6 GHz, so one pclk cycle of 1.25 ns (800 MHz) is two DRAM clocks. The
scheduler issues commands only at pclk edges, and every rule that a data
sheet gives in nanoseconds or DRAM clocks is rounded up to whole pclk cycles.
The table gives the time that each default stands for. Program the values of
the device that you use.

.. list-table::
   :header-rows: 1

   * - field
     - time
   * - ``T_RCD``, ``T_RP``
     - 15.0 ns
   * - ``T_RAS``
     - 33.75 ns
   * - ``T_RTP``, ``T_RTW``
     - 5.0 ns
   * - ``T_WR``
     - 20.0 ns
   * - ``T_RRD_S``
     - 2.5 ns
   * - ``T_RRD_L``
     - 3.75 ns
   * - ``T_FAW``
     - 16.25 ns
   * - ``T_CCD_S``
     - 2 DRAM clocks, one burst
   * - ``T_CCD_L``
     - 4 DRAM clocks
   * - ``T_WTR_S``
     - 7.5 ns
   * - ``T_WTR_L``
     - 10.0 ns
   * - ``T_RFC``
     - 160 ns
   * - ``T_REFI``
     - 121.25 ns
   * - ``RECOVERY``
     - 500 ns

``T_REFI`` shares a refresh interval of 3.9 us out over the 32 banks of a
pseudo-channel. The quotient, 121.9 ns or 97.5 cycles, is rounded down
because it is a maximum. A bank is out of use for about ``T_RP + T_RFC +
T_RCD`` = 152 cycles per refresh, so two refreshes overlap. The turn steps
through stack ID and bank before bank group (Interface, section DRAM timing
rules), so a sequential stream, which uses the four bank groups of one stack
ID and bank, loses only one of its banks at a time. In bank order it would
lose two, and the entries for them would fill the command queue.
``RECOVERY`` must be at least ``T_RFC``, because a pclk reset can come while a
refresh is under way in the DRAM, which does not see the reset. The default
leaves margin for a write recovery and a slower device.

Clocks and crossings
--------------------

The clock periods are given in Interface, section Clocks and resets. Each
clock drives the domain below.

.. list-table::
   :header-rows: 1

   * - clock
     - domain
   * - ``fclk``
     - port stages, crossbar, join slices, top registers, write side of each
       input queue, read side of each completion FIFO
   * - ``pclk0`` to ``pclk7``
     - partition *c* and the top's completion capture *c*
   * - ``rclk``
     - ring nodes of the top and of every partition
   * - ``sclk``
     - every flop in scan shift

The functional clocks are asynchronous to each other. Every crossing is made
by one of the wrappers below, and no other signal crosses a domain.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - wrapper
   * - input queue, 32 lines of 34 bits, with its freed pulse
     - fclk to pclk\ *c*
     - ``hbmc_async_fifo`` in the partition
   * - completion events, 8 entries
     - pclk\ *c* to fclk
     - ``hbmc_async_fifo`` in the capture
   * - ``line_open`` and ``line_idle``
     - pclk to fclk
     - ``hbmc_sync`` in the partition
   * - no read outstanding
     - pclk\ *c* to fclk
     - ``hbmc_sync`` in the capture
   * - ``rst_pclk<c>_n`` seen by the slice
     - pin to fclk
     - ``hbmc_sync`` in the slice
   * - register request and acknowledge
     - rclk to fclk or pclk and back
     - ``hbmc_sync`` in the ring node and the register handshake
   * - reset release
     - pin to each domain of each level
     - ``hbmc_reset_sync``

The FIFOs use Gray-coded pointers, and a reset of either side clears both
sides by a hand-over. The side in reset raises a lead, which holds the other
side in reset through a synchronizer. The other side clears its pointer and
confirms through a synchronizer back. The leading side keeps its pointer
until the confirmation arrives, clears it one edge later, and leaves reset
one edge after that once the other side's pointer reads 0. The following
side leaves reset one edge after it sees the lead fall. Neither side sees
the other's pointer move except by a write or a read made after the reset,
so no credit and no completion event follows a reset. A side whose reset
comes while the other side still confirms its last lead stays in reset until
that confirmation has fallen and the new lead has run. A pointer's bits may
reach the far synchronizer with skew up to the crossing's bound of one fclk
period, so one edge can see the pointer move by more than one entry. That
bound is shorter than a pclk period, so the bits of a pointer that moves on
pclk (the input queue's read pointer, the capture's write pointer) arrive in
the order in which they changed, and every reading is a pointer that was
held. The write side counts the entries between successive readings of the
read pointer and pulses its freed output once per cycle for each, so
``line_credit`` returns one credit for each entry freed. A pointer that moves
on fclk has a bound equal to its period, so its bits keep their order only
while the spread of clock arrival among its registers stays below the delay
of its fastest bit, clock-to-output included.

The register handshake is four-phase. The address and data are
held stable while the request is up and the read data while the
acknowledge is up, so they need no synchronizer. The completion FIFO takes at
most one entry per pclk cycle and is read every fclk cycle, so it cannot fill
while fclk runs faster than pclk.

The fclk tree starts at the south-centre pin and runs along the band into
each partition. Each pclk\ *c* tree starts at its own pin group and feeds
partition *c* and capture *c*. The partition's clock latency is known to the
top's tree, so the two levels are balanced as one tree per domain.

The trees are built from LVT buffers, with clock wires estimated on M5.
pclk and rclk are built by OpenROAD's tree builder (BUFx12 at the root,
BUFx4 to BUFx12 below), which delays the top's registers by each
partition's insertion from the partition's views. Those views must come
from the partition's clock tree or its routed layout (``abstract_cts`` or
``views``). A view written from the placement, before the tree, gives the
whole load of every flop as insertion, and the builder would then put long
strings of delay buffers into the top's pclk trees.

fclk has a trunk of its own (``flow/clock_trunk.tcl``). From the test clock
mux at the centre of the band, a binary tree of BUFx24, BUFx16f and BUFx12f
runs east and west along the middle of the band, with equal wire to each of
16 columns. Each column has one tap for its registers and one for its clock
gates, and the tree builder builds only the local trees below the taps. Each
partition's ``fclk`` pin and each SRAM has a buffer of its own beside its
pins. After the local trees are built, delay buffers ahead of the taps and
the size of each tap's buffer bring every tap to one target arrival *T*.
The SRAM's Liberty gives its clock pins no internal latency, so each SRAM
buffer is fed from the net of the trunk that brings its pins to *T*.

The builder hangs the partitions' pclk and rclk pins on nets that it
shares with the top's registers, and these nets can be long enough to give a
partition pin a slow clock edge. A partition pin that is more than 75 um from
its driver after the trees are built gets a chain of BUFx8 at most 50 um
apart. Before the global route, a partition pin on a net with other loads
more than 40 um away gets a BUFx8 of its own, fed from that net's driver
input and placed halfway to the pin, so that it keeps about the arrival of
its old net.

fclk insertion budget
^^^^^^^^^^^^^^^^^^^^^

Arrivals are counted at SS from the ``fclk`` pin, with clock wires estimated
on M5.

.. list-table::
   :header-rows: 1

   * - sinks
     - arrival at SS
     - derivation
   * - partition ``fclk`` pin
     - *T* - 164 ps, within 15 ps
     - the trunk from the pin through the test clock mux, four levels of the
       trunk and the buffer beside the partition's pin
   * - partition registers (line inputs and the input queue's write side)
     - the pin's arrival + 148 to 180 ps
     - the partition's own insertion, from its timing view
   * - top registers: port stages, crossbar, join slices and captures
     - *T* - 20 ps to *T* + 25 ps
     - local trees balanced to *T*, so that the port registers stay within
       5% of the period (47.2 ps)
   * - SRAM clock pins
     - *T* within 20 ps
     - no internal clock latency in the SRAM's Liberty
   * - whole domain, both levels
     - within 100 ps, the latest by 600 ps
     - *T* at most 520 ps, so that the latest sink comes at about 551 ps and
       about 50 ps are left for the routed wires

Port registers
^^^^^^^^^^^^^^

Every data input of both levels ends at flops, and every data output starts
at a flop. A ``ready`` or ``valid`` output may pass one gate with its
domain's reset after the flop (see Resets). No port reaches an SRAM pin.
An SRAM's clock pin can see its edge later than the registers around it,
and a port's hold budget counts from 0 ps, so a port that reached an SRAM
pin would have to meet hold against that later edge. This is why the release
port has its output buffer, which keeps ``rel<c>_ready`` away from the SRAM
read enables. ``req<i>_ready`` takes ``ENABLE`` at its register's input
instead of through a gate after the register.

At the top, the ``cmd<c>_``, ``tag<c>_`` and ``ring_out_`` outputs are wired
to the partitions' pins, whose own ports keep the rule. The exceptions are
these.

.. list-table::
   :header-rows: 1

   * - port
     - reaches
     - reason
   * - ``rst_fclk_n``, ``rst_pclk<c>_n``, ``rst_rclk_n``
     - the asynchronous clear of its own reset synchronizer, at the top the
       partitions' reset pins, and for ``rst_pclk<c>_n`` also the slice's
       two-flop synchronizer; under ``test_mode`` also every synchronous
       reset and reset gate of its domain
     - asynchronous inputs, bounded by ``set_max_delay`` with no hold
       relation (see Clocks and crossings)
   * - ``test_mode``
     - the test clock muxes at the clock roots and the bypass of every reset
       synchronizer, at both levels
     - static in each mode
   * - ``scan_en``
     - the test enables of the clock gates and the scan-enable pins, which
       synthesis and scan insertion add
     - static in functional mode
   * - ``scan_in<n>``, ``scan_out<n>``
     - the first and last flop of their chain once the chains are stitched;
       at the top, chains 17 to 64 pass straight to the partitions' pins
     - timed on sclk in shift mode; until stitching, every ``scan_out<n>``
       is tied to 0
   * - ``line_credit`` (``hbmc_chan``)
     - one more gate after its flop, with the input queue's write-side
       reset, which is the fclk reset ANDed with the pclk reset brought into
       fclk by two flops
     - stops credits from a queue that is being emptied; the second term is a
       flop on fclk

Partition port budgets
^^^^^^^^^^^^^^^^^^^^^^

Every partition port is registered on the partition's side, so a port budget
decides how much of the period the top keeps for its own wire and logic. The
budgets below are derived from the top's and count from the mean clock
arrival at the partition's registers. Hold counts from 0 ps on every port, as
at the top. Drivers and loads are the top's (``BUFx2_ASAP7_75t_R``, 5 fF).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay, each way
     - derivation
   * - ``line_*`` inputs and outputs
     - fclk
     - 470 ps
     - the join slice's registers lie right below the partition. About
       60 ps of clock-to-output, 60 ps for a buffer and 30 um of wire and up
       to 100 ps of skew between the levels' fclk trees need about 220 ps,
       and half the period is given to the top. ``line_credit`` too ends
       on a register of the slice, which sends it on to the crossbar at the
       centre in a cycle of its own (Crossbar and credits, Return path)
   * - ``cmd_*`` outputs
     - pclk
     - 700 ps
     - 625 ps outside the top's pins, plus about 50 ps of wire across the
       band with its port buffer and 25 ps of skew between the partition's
       registers and the top's pins
   * - ``tag_*`` outputs
     - pclk
     - 575 ps
     - 500 ps outside, plus the same 75 ps
   * - ``ring_*``
     - rclk
     - 2500 ps
     - one hop to the neighbouring node over a channel of 2 to 4 um, the
       period split evenly as at the top
   * - scan ports in functional mode
     - their chain's clock
     - 470 ps
     - only used once the chains are stitched
   * - every data port in shift mode
     - sclk
     - 3500 ps
     - the top's 3 ns plus about 500 ps of wire from the centre of the band
       to the farthest partition

The resets are asynchronous inputs, bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``. So are the crossings
inside the partition (the input queue's pointers and storage, the line
status synchronizers and the register handshake). The input queue's storage
is bounded at one pclk period, because an entry is read only after its write
pointer has passed the two-flop synchronizer.

Resets
------

Each clock domain has its own reset pin, and each level synchronizes it with
``hbmc_reset_sync``, which asserts at once and releases two edges after the
pin rises. Functional flops use the synchronizer's output as a synchronous
reset. A synchronous-reset flop would still show 1 on the edge that resets the
logic behind it, so every ``ready`` and ``valid`` output at a level boundary
is ANDed with the synchronizer's output. It falls as soon as the pin falls,
and no port takes a transfer while the logic behind it is in reset. Each reset
can come alone, in mid-traffic. The outcome at the ports is given in
Interface, section Resets, and the mechanism is as follows.

An fclk reset clears the port stages, the crossbar, the slices and the top's
registers, so ``ENABLE`` is 0 until you set it again. In each partition it
clears the write side of the input queue, and the FIFO then clears its read
side too. The partition sees this as a flush, which drops every queued half.
Each channel stays draining until its partition reports its queues empty and
the capture reports no read outstanding, so late tags and ECC status of lines
from before the reset cannot reach new slots.

A pclk\ *c* reset clears partition *c*'s queues, bank state and registers,
and the capture *c*. The input queue clears both sides, and the crossbar
holds the channel's credit at 32 while its copy of the slice's reset view is
up (Crossbar and credits, Channel resets). As soon as the slice sees the
reset, every busy slot of the channel that is not complete becomes complete
with status aborted, and the replay in flight is cancelled. The slots are then released
at the rate that the data path takes them, so a reset with all 64 slots busy
does not block the ports. The drain interval, ``DRAIN_CYCLES`` after the reset
ends, only delays the reopening of the channel. After the reset the
partition waits ``RECOVERY`` cycles and then issues PREA before any other
command, because the DRAM may still have rows open, a write in recovery or a
refresh under way.

An rclk reset empties the ring. The register handshake drops its acknowledge
when the request falls, and no register changes, except that a write that
had already reached its domain takes effect whole or not at all.

Scan
----

Every flop is a scan flop. ASAP7's scan flops have no asynchronous reset,
which is why functional flops use a synchronous one. The reset synchronizers
are left out of the chains and bypassed under ``test_mode``. In shift mode
``hbmc_clock_mux`` selects ``sclk`` into the root of every fclk, pclk and rclk
tree, so every flop sees one sclk edge per shift cycle.

The RTL writes each register group as flops with one named enable. Synthesis
turns each group of four or more flops that share an enable into one
``hbmc_clock_gate``, the kit's ICG, and connects its test enable to
``scan_en``, so that shift clocks every flop. The RTL has no gates written
by hand, because each one makes a derived clock in simulation and slows the
bench about fivefold.

There are 65 chains, numbered as in Interface, section Scan chains. A chain
stays on one clock tree inside one level, which gives 17 chains at the top and
six in each partition. In shift the trees carry sclk with different insertion
delays, and a hop from one tree to another would meet the full spread at the
fast corner with almost no logic between the flops. Where a chain has to hop
between trees or levels, a lockup latch, open while the launching clock is
low, holds the bit for half a cycle at the hop. The numbering above needs no
hop inside the block. No chain ends on the first stage of a synchronizer,
because that flop samples an asynchronous signal in capture and could pass an
unresolved value straight to the scan output.

``flow/scan.tcl`` stitches the chains after placement. It traces each scan
flop's clock pin back through buffers, clock gates and the test clock muxes
to its clock port, splits a tree that has several chains into strips of equal
flop count from west to east, and orders each chain up one upright strip
about 10 um wide and down the next, so that it starts and ends near its pins
on the south edge. A synchronizer's first stage is moved off the end of a
chain. The chain list goes to ``scan_chains.txt`` beside the database, which
the scan flush simulation reads.

Floorplan
---------

The die is close to 2.5:1 with its long edge south. The eight partitions
stand in one row, channel 0 west, above a band of top logic that runs the
full width of the south edge. Every pin is on the south edge. The table gives
the first cut from the estimates and the present outlines, which are fixed
(RTL freeze).

.. list-table::
   :header-rows: 1

   * - region
     - first cut
     - present
     - placement
   * - die
     - 455 x 185 um
     - 568.620 x 239.220 um (2.38:1)
     - long edge south
   * - band
     - 455 x 30 um
     - 568.620 x 49.68 um
     - along the south edge, at least 32.4 um for the 28 um SRAM
   * - partition
     - 52 x 148 um
     - 67.068 x 187.380 um
     - eight in one row above the band, R0, channel 0 west
   * - channel between partitions
     - 2 to 4 um wide
     - 3.348 um
     - ring hops and the top's grid

Partition
^^^^^^^^^

A partition is estimated at 24,000 cells. At about 0.15 um\ :sup:`2` per cell
with scan flops this is 3,600 to 3,800 um\ :sup:`2` after synthesis. Clock
tree, scan and repair add 8 to 24% on this kit, which gives 3,900 to
4,700 um\ :sup:`2` placed and repaired. The core is sized from the middle of
that range, about 4,400 um\ :sup:`2`, at 58%, which is about
7,600 um\ :sup:`2`. An outline of 52 x 148 um holds it. Its height is the
die height less the band and the margins. Eight partitions of 52 um and seven
channels of 3 um take 437 um of the die width, and the rest is margin.

Placement and repair add only about 2% to the area after the scan swap,
because the placer removes the synthesis buffers and repair puts back about
as many. ``flow/floorplan.tcl`` therefore sizes the core at 58% of the
synthesized area plus 2%, in the plan's proportions, and clamps it to the
outline in the table (core 64.908 x 185.220 um). Logic added after the
freeze shows in the utilization instead of the outline.

The partition's pins sit on its south edge in the order of the top's pins
below it, with ``ring_in_`` on the west edge and ``ring_out_`` on the east
edge near the south corners, next to the neighbouring partitions. Every
partition port is registered on its own side, so every path between the
levels runs from a flop to a flop through wire only.

Top
^^^

The top's own logic is estimated at 17,000 cells. Its 6,900 or more state
flops alone take about 2,500 um\ :sup:`2`, so it needs at least
2,600 um\ :sup:`2`. The eight SRAMs take 8 x 8.36 x 28 um =
1,873 um\ :sup:`2`. The band takes the height that the partitions' row
leaves in the fixed outline, on a 2.16 um grid.

Each channel's pins sit under its own partition and the centre group under
the crossbar (Integration notes, section Pins), so that no wire runs
sideways along the band to reach its pin. The SRAM of each slice stands at
the end of its partition away from the centre, MY in the west half and R0 in
the east half, so that no granted line crosses its own SRAM.

The port stages and the crossbar sit together at the centre of the band,
above the request pins, so the arbitration path from any port to any
channel's arbiter and back stays within about 100 um. From port 0 to the
arbiter of channel 7 and back would be about 760 um, more than the fclk
cycle allows at the slow corner. Each channel's granted line, about 62 bits,
runs out along the band to its join slice under its partition.

Left to itself, the placer does not keep the crossbar whole. It draws each
channel's state registers toward that channel's slice, even though the RTL
loads that state only from the copies at the centre (Crossbar and credits,
Return path). Placement (``flow/xbar_centre.tcl``) therefore sets the state
registers down at the centre before global placement and holds them there
while it runs, in one column 6 um wide for each channel, channel 0 westmost,
on every second row. The grant registers take the arbiter's result, so they
are held at the centre too. Left free, they follow their loads out to the
slice and the arbitration's cycle carries the wire along the band. Each
channel's grant registers take a column of their own beside the state's
columns, on the side of their slice, so that the held registers span 96 um.
In one column with the state they would crowd the centre too densely for the
global route to converge. The other end of each update is held in the same
way under its own partition, with the slice's drain state, because the
placer otherwise spreads a slice-to-centre chain along its length. Every
held register is freed for the repairs and legalization after global
placement.

Across an SRAM only M6, and M4 beside it, is free for wires along the band.
M6 has about 390 usable tracks over the SRAM's height, and at most three
channels' buses, about 190 wires, pass any one SRAM. A broadcast of every
port to every slice would put about 530 wires across every SRAM and could not
be routed.

Utilization
^^^^^^^^^^^

The sign-off command counts the partitions as macros over the whole core, so
utilization is measured at both levels by ``scripts/check_floorplan``, with
these definitions:

* in a partition, standard-cell area over core area,
* at the top, the top's standard cells and SRAMs over the core less the
  partition outlines and the channels between them.

The targets (58% in the partition, 53% at the top beside the partitions) are
floorplan targets. They are judged at placement, over the synthesized cells
and the buffers that placement's repair adds, within 2 points. The figures
after the clock tree and after routing are reported beside them but not held
to the target, because the tree, the hold repair and the routed repairs add
cells that the floorplan cannot foresee. Hold buffers and delay cells are
held to their own limit instead, 8% of the standard-cell area at each level.

Power grid
----------

A partition routes on M1 to M6 and brings its supply out as M6 straps, which
are its supply pins. The top routes signals up to M7 and builds M8 and M9
straps over the whole die, joined to the partitions' M6 straps through M7.
Because no signal of the top uses M8 or M9, their straps take the layers'
widest wires, 2 um, with one VDD and one VSS strap every 6 um, so that each
bump's current spreads through the upper metal with little loss. Each SRAM
gets M5 straps every 1.08 um across its M4 supply rails, joined to the M6
straps above, because the core's M5 straps, every 5.4 um, cross an SRAM only
once or twice.

The static IR drop of a rail is 2.5% in total. The drops of the two levels
add, so the limit is shared out as 0.5% within a partition and 2.0% at the
top. A partition's grid is short and carries only its own current, while the
top's grid carries the current of all eight partitions and the top's own
logic across the die. Each SRAM is taken as 1.2 mW.

The top is fed through bumps over its M9 straps, which chip integration
provides. Its drop is judged with VDD and VSS fed at points on a 25 um grid
over the die, alternating between the rails like a checkerboard, so that
each rail's points stand 50 um apart along x and y, each moved to the
nearest M9 strap of its rail (``signoff/hbmc.power.toml``, written by
``scripts/power_sources.py`` from the routed DEF). A bump map whose bumps of
one rail stand further apart needs the drop judged again.

Queue depth
-----------

The parameter ``QUEUE_DEPTH`` of ``hbmc_chan`` sets the number of entries of
each pseudo-channel's command queue. It is the parameter that moves the
partition's size most, and the design works for any value from 24 to 40. The
value is set at the first synthesis to the one whose partition comes nearest
24,000 cells, starting from 32. It is the parameter's default in the RTL,
because the top instantiates the partition without overrides.

RTL freeze
----------

The RTL is frozen at commit 6e0397e. From there on, an RTL change needs a
reason from a report, a review or a failing test, and the run that asks for
it is named with the change. The outlines in Floorplan were derived from the
utilization targets and the synthesized area at the freeze, given below.

.. list-table::
   :header-rows: 1

   * - level
     - cells after synthesis at the freeze
     - run
   * - ``hbmc_chan``
     - 49,174
     - partition run 8
   * - ``hbmc``
     - 100,167, partitions apart
     - top run 17

Measured
--------

Each figure names the run that gave it (see the table of runs). Placement
figures are at the SS corner with ideal clocks, later ones with the clock
tree propagated. The top's figures on the present RTL end at its clock tree
and are all before routing.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
     - run
   * - partition cells
     - about 24,000
     - 52,409 placed
     - partition run 13
   * - ``QUEUE_DEPTH`` chosen
     - 24 to 40, nearest 24,000 cells
     - 24
     - partition run 13
   * - top cells, partitions apart
     - about 17,000
     - 115,182 placed
     - top run 28
   * - partition utilization
     - 58%
     - 58.8% placed, 61.8% routed
     - partition run 13
   * - top utilization
     - 53%
     - 56.5% placed
     - top run 28
   * - partition WNS at SS, fclk and pclk
     - no violation after routing
     - met, +5.0 ps worst, routed and extracted (hold met in both modes at
       SS, TT and FF, +3.2 ps worst at FF)
     - partition run 13
   * - top WNS at SS, fclk
     - no violation after routing
     - -2.5 ps placed; met after the tree (+4.4 ps worst, with setup and
       hold of every clock met at SS, TT and FF), before routing
     - top run 28
   * - top global-route overflow
     - 0
     - open
     -
   * - hold-buffer and delay-cell area, partition and top
     - under 8% of cell area
     - partition 0.78% routed; top open
     - partition run 13
   * - skew inside the partition, fclk, pclk and rclk
     - 80 ps
     - 14, 43 and 21 ps
     - partition run 13
   * - insertion of fclk and pclk
     - 600 ps
     - partition 219 and 364 ps at the latest sink; top open
     - partition run 13
   * - SLVT share, partition and top
     - at most 35%
     - partition 2.55%; top open
     - partition run 13
   * - static IR drop, partition and top
     - 0.5% and 2.0%
     - partition 0.18% VDD and 0.20% VSS; top open
     - partition run 13
   * - ``line_rate_pct`` of the workload run
     - at least 90
     - 85.0
     - bench run ``+test=workload`` in the sign-off of partition run 13

Figures that depend on the SRAM are estimates, for the reason given in
Integration notes, section Not yet delivered.
