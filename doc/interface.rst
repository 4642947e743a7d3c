Interface
=========

This page gives every port and register of ``hbmc`` and of its channel
partition ``hbmc_chan``, with the cycle-level behaviour that you can see at
them. A testbench can be written from this page and the address map alone.
All times are in cycles of the clock named for the port. An edge is a rising
edge of that clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``fclk``
     - in
     - fabric clock, 943 ps
   * - ``pclk0`` to ``pclk7``
     - in
     - PHY clock of channel 0 to 7, 1250 ps, asynchronous to every other clock
   * - ``rclk``
     - in
     - register ring clock, 5 ns
   * - ``sclk``
     - in
     - scan shift clock, 10 ns; used only when ``test_mode`` is 1
   * - ``rst_fclk_n``
     - in
     - reset of the fclk domain at both levels, active low, asynchronous assert
   * - ``rst_pclk0_n`` to ``rst_pclk7_n``
     - in
     - reset of channel ``c``'s pclk domain: partition ``c`` and the top's
       completion capture ``c``
   * - ``rst_rclk_n``
     - in
     - reset of the ring at both levels
   * - ``test_mode``
     - in
     - 0 in functional mode. 1 selects ``sclk`` into every clock root and
       takes each reset straight from its pin
   * - ``scan_en``
     - in
     - 0 in functional mode; shift enable of the scan chains and test enable
       of the clock gates
   * - ``scan_in0`` to ``scan_in64``
     - in
     - scan chain inputs (see Scan chains)
   * - ``scan_out0`` to ``scan_out64``
     - out
     - scan chain outputs

Each reset can be asserted at any time, with its clock running, and must be
held low for at least four cycles of its clock. It takes effect at once and
ends at the second edge of its clock after the pin rises, when the block's
reset synchronizer releases. The first cycle after a reset is the cycle
that follows that edge. Its effect on the ports is described under Resets.

Request ports
-------------

There are eight request ports, ``req0_`` to ``req7_``, all on fclk. A
request is transferred at an edge where ``valid`` and ``ready`` are both 1.
Once you raise ``valid`` you must hold it and the request fields unchanged
until the transfer. ``ready`` is a register output and does not depend on
``valid`` in the same cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``req<i>_valid``
     - in
     - 1
     - a request is offered
   * - ``req<i>_ready``
     - out
     - 1
     - the port takes a request at this edge if ``valid`` is 1
   * - ``req<i>_addr``
     - in
     - 58
     - line address (byte address bits 63 to 6)
   * - ``req<i>_host``
     - in
     - 32
     - host ID, returned with the release
   * - ``req<i>_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``req<i>_mask``
     - in
     - 2
     - one bit per 32-byte half; bit 0 is bytes 0 to 31 and goes to
       pseudo-channel 0, bit 1 is bytes 32 to 63 and goes to pseudo-channel 1
   * - ``req<i>_parity``
     - in
     - 3
     - even parity over each 32-bit word of the request (see below)
   * - ``req<i>_alloc_valid``
     - out
     - 1
     - allocation notice: one cycle for each accepted request
   * - ``req<i>_alloc_seq``
     - out
     - 1
     - which accepted request the notice is for (see Allocation notice)
   * - ``req<i>_alloc_chan``
     - out
     - 3
     - channel that the request was steered to
   * - ``req<i>_alloc_slot``
     - out
     - 6
     - join slot given to the request in that channel

Parity
^^^^^^

Form the 93-bit vector ``D = {mask, write, host, addr}`` (``addr`` in bits
57 to 0) and extend it with three zeros at the top to 96 bits. Word ``k`` is
bits ``32k+31`` to ``32k``. ``parity[k]`` must equal the XOR of the 32 bits of
word ``k``, so that each word together with its parity bit has an even
number of ones.

Request errors
^^^^^^^^^^^^^^

A request is in error when any parity bit is wrong, when ``addr[57:28]``
differs from ``REGION_BASE``, or when ``mask`` is 0. Such a request is still
steered to the channel that its address decodes to, takes a slot there, gets
an allocation notice, never reaches the partition, and is released with
status 2 (request error), even when its channel is closed.

Allocation notice
^^^^^^^^^^^^^^^^^

A request is granted when the crossbar gives it a slot. The port raises
``alloc_valid`` for exactly one cycle with the channel and slot, from the edge
of the grant or from the next edge. A port sends at most one notice per
cycle, in grant order, and a notice waits one edge only when another notice
of the port takes its edge. This happens when both waiting requests of a
port are granted at the same edge (the older one goes first) and for a
request granted at the edge at which such a younger request's notice goes
out. Every accepted request gets exactly one notice, errors and
aborted requests included.

``alloc_seq`` is the request's position among the port's requests that have
been accepted and not yet had a notice, counted at the edge of the notice,
with 0 for the oldest. Requests accepted at that same edge do not count.
A port holds at most three such requests (one in its input register and two
waiting for a grant), and the request of a notice is always one of the two
oldest, so ``alloc_seq`` is one bit wide. To file write data, keep a list per port
of accepted requests without a notice, in acceptance order. On each notice,
take the entry at position ``alloc_seq`` and remove it. This identifies
exactly one request however long an older request waits.

Both waiting requests of a port bid for their channels in every cycle, so
the younger can be granted before the older, or with it, when the two are
for different channels. Two requests of one port for the same channel are
granted in acceptance order.

Latency
^^^^^^^

A request accepted at edge ``n`` that is granted at once has its notice in
the cycle after edge ``n+2`` (``alloc_valid`` is 1 between edges ``n+2`` and
``n+3``), or one edge later when its notice has to wait as described above.
A request that loses arbitration or finds no free slot or queue
space waits in the port, and its notice comes later. Whichever applies, the
line is written into its partition's input queue three edges after the
grant, so it is queued within five cycles of acceptance when granted at once
and within three cycles of its grant otherwise.

Release ports
-------------

Each channel ``c`` has one release port ``rel<c>_`` on fclk. A release is
transferred at an edge where ``valid`` and ``ready`` are both 1. The block
holds ``valid`` and the fields until the transfer. You may hold ``ready`` low
for any time, which keeps the slot busy and in the end stops new grants to
the channel. ``valid`` and every field are register outputs, and ``ready``
goes only to registers, so your ``ready`` may depend on ``valid`` in the same
cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``rel<c>_valid``
     - out
     - 1
     - a line is released
   * - ``rel<c>_ready``
     - in
     - 1
     - the data path takes the release
   * - ``rel<c>_slot``
     - out
     - 6
     - the slot, as given in the allocation notice
   * - ``rel<c>_port``
     - out
     - 3
     - request port that accepted the request
   * - ``rel<c>_host``
     - out
     - 32
     - host ID of the request
   * - ``rel<c>_write``
     - out
     - 1
     - write bit of the request
   * - ``rel<c>_mask``
     - out
     - 2
     - half mask of the request
   * - ``rel<c>_status``
     - out
     - 2
     - 0 ok, 1 poisoned, 2 request error, 3 aborted

Each accepted request is released exactly once, on the release port of the
channel in its notice and with the slot in its notice. Releases of one
channel come in any order. A slot is free again after its release transfer
and can then be given to a new request.

The status means:

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0 ok
     - a write: every requested half was issued to the DRAM (a write-issue
       tag was sent for it). A read: every requested half returned ECC ok
   * - 1 poisoned
     - a read whose half failed ECC and could not be read again: the retry
       limit was reached, or a write to the channel was granted after the
       read and sent to the partition (a write with a request error or an
       aborted write does not count), so a replay could return newer data
   * - 2 request error
     - parity error, region error or empty mask
   * - 3 aborted
     - the channel was closed (disabled, in reset or draining) when the
       request was granted, or its pclk reset came while the request was
       busy

Release latency
^^^^^^^^^^^^^^^

Take pclk edge ``t`` of channel ``c`` as the edge that ends the cycle in
which the line's last write-issue tag is on ``tag<c>_`` or its last ECC
status is on ``ecc<c>_``. With the release port free and no other release or
replay of the channel waiting, ``rel<c>_valid`` rises at the seventh fclk
edge after pclk edge ``t+1``. It rises at the eighth when the first fclk edge
after ``t+1`` comes too close to it for the block's synchronizer.

While lines of a channel wait for release and ``ready`` is 1, the port
transfers one release at every fclk edge, except that a replay of the channel
can take the place of one. While ``ready`` is 0 the port holds its release and
the lines behind it wait in their slots, so no release is lost.

Command slots
-------------

Each channel's partition drives its command slots on ``pclk<c>``. Every
output below is a register output. Fields are packed by pseudo-channel:
pseudo-channel ``p`` of a port of width ``2W`` is bits ``[p*W +: W]``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``cmd<c>_row_valid``
     - out
     - 2
     - a row command is issued in this cycle
   * - ``cmd<c>_row_op``
     - out
     - 4
     - 0 ACT, 1 PRE, 2 PREA, 3 REF (per-bank refresh)
   * - ``cmd<c>_row_bank``
     - out
     - 10
     - bank of ACT, PRE and REF; 0 for PREA
   * - ``cmd<c>_row_addr``
     - out
     - 30
     - row of ACT; 0 otherwise
   * - ``cmd<c>_col_valid``
     - out
     - 2
     - a column command is issued in this cycle
   * - ``cmd<c>_col_write``
     - out
     - 2
     - 1 for WR, 0 for RD
   * - ``cmd<c>_col_bank``
     - out
     - 10
     - bank of the column command
   * - ``cmd<c>_col_addr``
     - out
     - 10
     - column of the column command

A bank number is ``{sid, ba[1:0], bg[1:0]}``: bits 1 to 0 are the bank
group, bits 3 to 2 the bank in its group and bit 4 the stack ID. Each
pseudo-channel has 32 banks in 8 groups (stack ID and bank group together
select the group). The row slot and the column slot of one pseudo-channel can
both be valid in a cycle, never for the same bank.

The pick closes rows with PRE and never issues a column command with
auto-precharge, so the command slot has no auto-precharge pin.

Write-issue tags and ECC status
-------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``tag<c>_valid``
     - out
     - 2
     - a column command is issued on this pseudo-channel in this cycle
   * - ``tag<c>_write``
     - out
     - 2
     - copy of ``col_write``
   * - ``tag<c>_slot``
     - out
     - 12
     - slot of the line that the command serves
   * - ``ecc<c>_valid``
     - in
     - 2
     - ECC status of one read burst on this pseudo-channel
   * - ``ecc<c>_slot``
     - in
     - 12
     - slot from the read's tag
   * - ``ecc<c>_ok``
     - in
     - 2
     - 1 when the burst passed its ECC check

``tag<c>_`` is driven in the same cycle as the column command it belongs to.
The data path returns one ECC status for every read tag, on the same
pseudo-channel, in order or not, at any later cycle, and never for a read
whose tag it has not seen. The top does not track which reads have been
issued. It drops an ECC status for a slot and pseudo-channel whose half it
does not await (the slot is free, is a write, did not request that half, or
that half has already reported or is being replayed), but it takes a status
for a requested half whose read has not been issued yet as that read's
status. The top
ignores ECC status and tags of channel ``c`` while the channel is in pclk
reset or draining (see Channel state).

Register ring
-------------

The ring runs on rclk from ``ring_in_`` through the top's node and the nodes
of partitions 0 to 7 to ``ring_out_``. Every node holds one register stage,
so a packet that no node takes comes out nine edges after it went in.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ring_in_valid``, ``ring_out_valid``
     - in, out
     - 1
     - a ring packet is present in this cycle
   * - ``ring_in_write``, ``ring_out_write``
     - in, out
     - 1
     - 1 for a register write, 0 for a read
   * - ``ring_in_ack``, ``ring_out_ack``
     - in, out
     - 1
     - 1 once a node has carried out the access
   * - ``ring_in_addr``, ``ring_out_addr``
     - in, out
     - 16
     - bits 15 to 12 hop count, bits 11 to 0 register address
   * - ``ring_in_data``, ``ring_out_data``
     - in, out
     - 32
     - write data; on an acknowledged read, the read data

Send one packet at a time and wait for it at ``ring_out_`` before the next.
A node passes a packet with ``ack`` 1 unchanged. A node that sees ``ack`` 0
and a hop count other than 0 passes the packet on with the hop count less
one. A node that sees ``ack`` 0 and hop count 0 carries out the access and
then sends the packet on with ``ack`` 1 and, for a read, the read data in
``data``. So hop count 0 addresses the top, and hop count ``c+1`` addresses
partition ``c``. A packet that reaches ``ring_out_`` with ``ack`` 0 had a hop
count over 8.

An access to an address that the node does not implement is acknowledged,
a read returns 0 and a write changes nothing. An access to a register in a
clock domain that is in reset is held until the reset ends. A register
write takes effect at one edge of the register's own clock, all its bits
together. The node sends the packet on one to a few cycles after the
handshake with that domain completes, so allow about 20 rclk cycles for one
access to a partition.

``ring_out_valid`` is 0 while ``rst_rclk_n`` is low. A packet that is in the
ring when the ring is reset is lost.

Top registers (hop 0, fclk)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - default
     - description
   * - 0x000
     - ``CTRL``
     - 0
     - 0
     - ``ENABLE``: request ports open. While 0 every ``req<i>_ready`` is 0
   * - 0x001
     - ``REGION_BASE``
     - 29:0
     - 0
     - value that ``addr[57:28]`` must equal
   * - 0x002
     - ``CHAN_FOLD``
     - 4:0
     - 0
     - bit ``g`` folds row bits ``3g+2`` to ``3g`` into the channel number
   * - 0x003
     - ``RETRY_LIMIT``
     - 1:0
     - 2
     - replays of the line, both halves together, before it is released
       poisoned. A line takes the value at its allocation
   * - 0x004
     - ``DRAIN_CYCLES``
     - 15:0
     - 64
     - fclk cycles that a channel stays closed after its pclk reset ends;
       must be at least 16 (see Channel state)
   * - 0x005
     - ``STATUS``
     - 15:0
     - read only
     - bit ``c``: channel ``c`` open; bit ``8+c``: channel ``c`` draining

Partition registers (hop ``c+1``, pclk)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Timing fields are in pclk cycles. A command at cycle ``n`` and a later one at
cycle ``m`` that the rule names must have ``m - n`` at least the field. An
interval that a command has started keeps the value in force at that command.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - default
     - description
   * - 0x000
     - ``CTRL``
     - 0
     - 0
     - ``ENABLE``: channel open for new lines
   * -
     -
     - 1
     - 1
     - ``REFRESH_EN``: per-bank refresh on
   * - 0x001
     - ``TIMING0``
     - 5:0
     - 12
     - ``T_RCD``: ACT to RD or WR, same bank
   * -
     -
     - 13:8
     - 12
     - ``T_RP``: PRE or PREA to ACT or REF, same bank
   * -
     -
     - 21:16
     - 27
     - ``T_RAS``: ACT to PRE, same bank
   * -
     -
     - 29:24
     - 4
     - ``T_RTP``: RD to PRE, same bank
   * - 0x002
     - ``TIMING1``
     - 5:0
     - 16
     - ``T_WR``: WR to PRE, same bank
   * -
     -
     - 13:8
     - 2
     - ``T_RRD_S``: ACT to ACT, different bank group
   * -
     -
     - 21:16
     - 3
     - ``T_RRD_L``: ACT to ACT, same bank group, the same bank included
   * -
     -
     - 29:24
     - 13
     - ``T_FAW``: window that holds at most four ACT
   * - 0x003
     - ``TIMING2``
     - 5:0
     - 1
     - ``T_CCD_S``: column to column, different bank group
   * -
     -
     - 13:8
     - 2
     - ``T_CCD_L``: column to column, same bank group
   * -
     -
     - 21:16
     - 6
     - ``T_WTR_S``: WR to RD, different bank group
   * -
     -
     - 29:24
     - 8
     - ``T_WTR_L``: WR to RD, same bank group
   * - 0x004
     - ``TIMING3``
     - 5:0
     - 4
     - ``T_RTW``: RD to WR, any bank
   * -
     -
     - 15:8
     - 128
     - ``T_RFC``: REF to any command to the same bank
   * -
     -
     - 31:16
     - 400
     - ``RECOVERY``: cycles after a pclk reset before the first command
       (PREA). A write during a recovery applies to it at once
   * - 0x005
     - ``REFRESH``
     - 11:0
     - 97
     - ``T_REFI``: cycles between per-bank refreshes of one pseudo-channel.
       Requests complete in bounded time for ``T_REFI`` at or above
       ``(T_RAS + max(T_WR, T_RTP) + T_RP + T_RFC + T_RCD) / 32 + 1``. That
       leaves a bank time to be closed, refreshed, opened and given its
       column command before it falls due again, and the 1 covers the other
       banks' refresh commands, which take the row slot first
   * -
     -
     - 23:16
     - 64
     - ``AGE_LIMIT``: cycles that an entry has been the oldest of its queue
       after which it holds back every younger one. The count does not run
       while the entry's bank is due for a refresh or within ``T_RFC`` of its
       REF
   * - 0x006
     - ``STATUS``
     - 5:0
     - read only
     - entries in pseudo-channel 0's queue
   * -
     -
     - 13:8
     - read only
     - entries in pseudo-channel 1's queue
   * -
     -
     - 16
     - read only
     - recovery after reset in progress

Address map
-----------

Bits 57 to 28 of a line address must equal ``REGION_BASE``. Bits 27 to 0
are taken apart as below.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - channel, before the fold
   * - 4:3
     - bank group ``bg``
   * - 9:5
     - column
   * - 10
     - stack ID ``sid``
   * - 12:11
     - bank in group ``ba``
   * - 27:13
     - row

The channel is ``addr[2:0]`` XORed with row bits ``3g+2`` to ``3g`` for every
``g`` whose ``CHAN_FOLD`` bit is set.

DRAM timing rules
-----------------

Per pseudo-channel, with the fields above. The block issues commands so that
every rule holds.

.. list-table::
   :header-rows: 1

   * - first command
     - second command
     - scope
     - at least
   * - ACT
     - RD, WR
     - same bank
     - ``T_RCD``
   * - ACT
     - PRE
     - same bank
     - ``T_RAS``
   * - PRE, PREA
     - ACT, REF
     - same bank (PREA: every bank)
     - ``T_RP``
   * - RD
     - PRE, PREA
     - same bank
     - ``T_RTP``
   * - WR
     - PRE, PREA
     - same bank
     - ``T_WR``
   * - ACT
     - ACT
     - same bank group, the same bank included
     - ``T_RRD_L``
   * - ACT
     - ACT
     - different bank group
     - ``T_RRD_S``
   * - four ACT
     - ACT
     - pseudo-channel
     - the fifth ACT at least ``T_FAW`` after the first of the four before
   * - RD, WR
     - RD, WR
     - same bank group
     - ``T_CCD_L``
   * - RD, WR
     - RD, WR
     - different bank group
     - ``T_CCD_S``
   * - WR
     - RD
     - same bank group
     - ``T_WTR_L``
   * - WR
     - RD
     - different bank group
     - ``T_WTR_S``
   * - RD
     - WR
     - pseudo-channel
     - ``T_RTW``
   * - REF
     - any command
     - same bank
     - ``T_RFC``

Also: ACT only to a closed bank, RD and WR only to an open bank and to the
row that the line's address names, PRE only to an open bank, REF only to a
closed bank. With ``REFRESH_EN`` set, the banks of each pseudo-channel fall
due for a refresh in a fixed turn, one every ``T_REFI`` cycles, and each due
bank is refreshed as soon as it can be closed, the oldest due bank first
among those that can take their PRE or REF; a bank that waits does not hold
back the banks due after it. A bank can still take a column command in the
cycle in which it falls due, and its PRE then waits for ``T_RAS`` after its ACT
and for ``T_WR`` or ``T_RTP`` after that column. So every bank is refreshed at
least once in every ``32*T_REFI + T_RAS + max(T_WR, T_RTP) + T_RP`` cycles. The turn takes the banks ``{sid, ba, bg}`` in the
order 0, 4, 8 to 28, then 1, 5 to 29, and so on to 31. It starts at bank 0,
which falls due ``T_REFI`` cycles after ``REFRESH_EN`` is set or the recovery
after a reset ends. The bank groups are 8 per pseudo-channel:
``{sid, bg}``.

Channel state
-------------

At the top, channel ``c`` is open when the top's ``ENABLE`` is 1, the
partition's ``ENABLE`` is 1, ``rst_pclk<c>_n`` is high and the channel is not
draining. A request without error that is granted to a closed channel takes
a slot and is released at once with status aborted. It never reaches the
partition.

A channel is draining after an fclk reset until its partition reports its
queues empty and the top has no read of it outstanding, and after a pclk
reset for ``DRAIN_CYCLES`` cycles after the reset ends. A channel that you
disable by clearing a partition's ``ENABLE`` takes no new lines, but the lines
it holds complete and are released as usual.

The drain after a pclk reset protects new owners of the channel's slots from
status that belongs to reads issued before the reset. The data path must
therefore return or discard the ECC status of every read tagged before a pclk
reset of channel ``c`` before ``DRAIN_CYCLES`` fclk cycles have passed after
the reset ends. A status that arrives later would be taken for the slot's new
owner. Values of ``DRAIN_CYCLES`` below 16 are not supported, because stale
status can still be in the completion capture's queue (eight entries and
its synchronizers) when a shorter drain ends.

Resets
------

Each reset returns its own domain's registers to their defaults. No port
takes a transfer while the logic behind it is in reset: ``ready`` and
``valid`` outputs fall at once when their reset is asserted, before the next
edge.

.. list-table::
   :header-rows: 1

   * - reset
     - what happens
   * - ``rst_fclk_n`` alone
     - Every ``req<i>_ready``, ``req<i>_alloc_valid`` and ``rel<c>_valid`` falls at
       once. Accepted requests that have not been released are lost, without
       release. The top's registers return to their defaults, so ``ENABLE``
       is 0 and the ports stay closed until you set it again. Each partition
       flushes its queues, and each channel is draining until its queues are
       empty and its outstanding reads have returned their ECC status.
       Commands that were already issued are not taken back, and tags for
       them may still come out. The partitions' registers keep their values
   * - ``rst_pclk<c>_n`` alone
     - Channel ``c``'s command and tag outputs fall at once, its queues are
       emptied and its registers return to their defaults (``ENABLE`` 0).
       Every busy slot of channel ``c`` that is not complete is released with
       status aborted, without waiting for the reset to end; a complete slot
       keeps its status. New requests for channel ``c`` are aborted until the
       drain interval after the reset has passed and you have set the
       partition's ``ENABLE`` again. After the reset the partition waits
       ``RECOVERY`` cycles and issues PREA before any other command. The
       other channels go on undisturbed
   * - ``rst_rclk_n`` alone
     - The ring is emptied and any access in it is lost. A write that had
       reached its register's domain may or may not have taken effect. No
       other register or state changes

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - same line, one port, two requests
     - granted in acceptance order; the DRAM sees their commands in that
       order. Their releases may come in either order
   * - same line, two ports
     - the order of their grants decides, and is free (round-robin); the
       DRAM sees their commands in grant order
   * - read after write, same line
     - the read returns the write's data when the write was granted first
   * - write after read, same line
     - the read returns the data from before the write when the read was
       granted first. If that read fails ECC it is released poisoned, not
       replayed
   * - replay
     - a failed half is read again only when no write to its channel has been
       granted since the read was granted and the line has replays left
       (``RETRY_LIMIT``). A replay is queued behind every line granted before
       it
   * - both halves of a line
     - the line is released only after every requested half has reported,
       failed halves too. A line with a failed half is released poisoned only
       once its other half has reported
   * - slot reuse
     - a slot is given again only after its release transfer. An ECC status
       for a slot whose half on that pseudo-channel is not awaited (no read
       of that half, or its status already taken) is dropped
   * - one bank, a row hit and an older miss
     - hits to an open row issue oldest first. Once the oldest entry of a
       queue reaches its ``AGE_LIMIT`` count, the queue issues commands only
       for that entry until it has issued, so every request completes in
       bounded time (see ``T_REFI`` for the least value that allows it). A PRE
       for a miss waits while any queued entry hits the bank's open row,
       unless the miss is the held oldest entry
   * - same bank, row and column in one queue
     - a younger entry never issues before an older one
   * - ring access during traffic
     - a write takes effect at one edge of its domain; requests decoded
       before that edge use the old value, later ones the new, unless the
       register's row says otherwise. Which requests fall on each side is
       free

Scan chains
-----------

Chains are numbered as below. Until the chains are stitched after
placement, every ``scan_out<n>`` is 0.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock tree
   * - 0 to 7
     - top
     - fclk
   * - 8 to 15
     - top
     - pclk0 to pclk7 (completion capture)
   * - 16
     - top
     - rclk
   * - ``17+6c+k``
     - partition ``c``, its chain ``k``
     - ``k`` 0: fclk, 1 to 4: pclk, 5: rclk

Partition ports
---------------

``hbmc_chan`` has the groups of one channel without the index. Its
``cmd_``, ``tag_``, ``ring_in_`` and ``ring_out_`` ports are those of the top,
with the same widths and packing. Its clock pins get the top's clocks after
the test clock muxes.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``fclk``, ``pclk``, ``rclk``
     - in
     - 1
     -
     - clocks
   * - ``rst_fclk_n``, ``rst_pclk_n``, ``rst_rclk_n``
     - in
     - 1
     -
     - resets, asynchronous assert
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - as at the top
   * - ``scan_in0`` to ``scan_in5``, ``scan_out0`` to ``scan_out5``
     - in, out
     - 1
     - sclk
     - chains 0 (fclk), 1 to 4 (pclk), 5 (rclk)
   * - ``line_valid``
     - in
     - 1
     - fclk
     - write one line into the input queue at this edge
   * - ``line_write``
     - in
     - 1
     - fclk
     - write bit
   * - ``line_mask``
     - in
     - 2
     - fclk
     - halves to queue; a replay has one bit set
   * - ``line_slot``
     - in
     - 6
     - fclk
     - slot, returned in the tags
   * - ``line_bank``
     - in
     - 5
     - fclk
     - bank ``{sid, ba, bg}``
   * - ``line_row``
     - in
     - 15
     - fclk
     - row
   * - ``line_col``
     - in
     - 5
     - fclk
     - column
   * - ``line_credit``
     - out
     - 1
     - fclk
     - one cycle for each input-queue entry freed
   * - ``line_open``
     - out
     - 1
     - fclk
     - the partition's ``ENABLE`` is 1 and its pclk domain is out of reset
   * - ``line_idle``
     - out
     - 1
     - fclk
     - the input queue, the splitter and both command queues are empty

The input queue holds 32 lines. The sender counts credits: it starts with
32 after reset, spends one for each line it writes and gets one back for
each ``line_credit`` pulse, and writes only while it has a credit. The
partition registers every input on its own side. ``line_open`` and
``line_idle`` are synchronized from pclk and lag it by two to three fclk
cycles. A reset of either clock empties the input queue. After a pclk reset
the sender must set its credit count back to 32 and write nothing until
``line_open`` is 1 again. After a reset of either clock, ``line_credit``
pulses only for lines written after it, and ``line_open`` and ``line_idle``
stay 0 until the queue takes lines again. Writes while the fclk side or the
pclk side is in reset are dropped.
