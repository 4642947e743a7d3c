Line rate
=========

The locked goal is a sustained line rate of at least 90%, measured by the
bench's ``+test=workload`` run: eight saturated ports, each a stream of
sequential lines from its own start address, one write chunk in four, refresh
on at the default timings. The figure is column commands per pseudo-channel
per pclk cycle over a steady window.

.. list-table::
   :header-rows: 1

   * - design
     - line_rate_pct
   * - first integration
     - 67.2
   * - after the slice's release fix and the enable flops
     - 75.3
   * - age hold disabled (scratch build, for diagnosis only)
     - 85.1
   * - age count stopped while the oldest entry's bank is refreshed, REF
       masks only its bank
     - 84.5
   * - refresh off (bench author's scratch run)
     - 90.3

The age hold of the scheduler issued commands only for the oldest entry
once it had waited ``AGE_LIMIT`` cycles. An entry whose bank fell due for a
per-bank refresh waits about ``T_RP + T_RFC + T_RCD`` = 152 cycles, well past
the default of 64, so each refresh of a busy bank stalled the whole queue.
The age count now stops while the oldest entry's bank waits for or is in a
refresh. The remaining gap comes from the refreshes themselves and from the
read-write turnarounds, as the bound below shows. The streams' start
addresses are fixed, not random, and they conflict on one bank only.

The crossbar was measured apart in a cycle-level bench of the port stages and
the crossbar, with channels that take one line per pclk cycle, under uniform
random traffic from eight saturated ports:

.. list-table::
   :header-rows: 1

   * - crossbar
     - share of channel capacity
   * - one candidate per port
     - 81.7%
   * - both waiting entries bid, 16-line input queue
     - 88.8%
   * - both waiting entries bid, deeper credit
     - about 92%

The input queue is now 32 lines deep. The queueing model
(``python3 model/hbmc_model.py``) gives 92.6% for this crossbar under
uniform random traffic and 100% for the sequential streams, so the crossbar
no longer limits the workload.

The 90% goal is not met. It stands in the pending list with the figure
84.5. A refresh that lets a due bank serve its queued hits before it is
closed, and a refresh order that prefers idle banks, are the next steps.

Bound from the request stream
-----------------------------

The requests of the workload run do not depend on the seed. Port *i* sends the
lines from *i* x 1024 onward in order, and a 64-line chunk is a write when its
number plus *i* is 3 modulo 4. Each channel therefore receives from every port
a stream that steps through the four bank groups of one stack ID and bank
within one row, 128 lines to each set of four banks. The eight ports start on
the eight different sets of row 0, and a port that leaves its set enters the
set that the next port has just left, in the same row. Only port 7 changes row
in the window, when it reaches row 1 of port 0's banks, and that is the only
bank conflict between the streams. Two ports with the same stack ID (*i* and
*i* + 4) are in a write chunk at any time, so a quarter of the lines are
writes, in runs of eight lines per port and channel.

``python3 model/line_rate_bound.py`` builds these requests with the bench's
generator and takes the order in which each channel receives them from the
crossbar of the queueing model (Models, section Transaction-level model). It
then issues them cycle by cycle under the pick rules of Specification, section
Partition pipeline, and the rules of Interface, section DRAM timing rules, at
the defaults of Specification, section DRAM timing defaults. Both
pseudo-channels of a channel see the same sequence of banks, rows and columns,
so one is simulated for both. The column slot takes the oldest row hit whose
command is allowed. The row slot goes first to the oldest due bank that can
take its PRE or REF and then to the oldest miss, and a PRE for a miss waits
while any queued entry hits the open row. Banks fall due in the turn of the
interface every ``T_REFI``, with the phase of the bench's channel 0 (the first
bank falls due 259 cycles before the ports open). A due bank takes no column
command after the cycle in which it falls due. The window is the bench's, pclk
cycles 302 to 1,811 after the ports open.

The model favours the pick wherever it departs from the block:

* the command queue takes the next half in each cycle in which it has room,
  so the input queue, its credit, the 64 slots and the port stages never
  hold a line back,
* an entry can issue in the cycle after it is written, and no mask holds a
  command back beyond the timing rules,
* the age hold is off, and the hold settings that were tried are reported
  apart.

The script also counts, from the arrival order alone, the fewest read-write
switches that any order of issue can make. A request can enter the 24-entry
queue only when at most 23 requests ahead of it still wait, so a run of reads
must end by the time 24 writes wait, and a run of writes by the time 24 reads
wait. Each switch from read to write leaves at least ``T_RTW`` - 1 = 3 column
slots empty, and each switch back at least ``T_WTR_S`` - 1 = 5. This ceiling
ignores refresh, the oldest-first rule and the other timing rules, so no
pick of any kind can pass it with this queue and this arrival order.

You can rerun the analysis with ``python3 model/line_rate_bound.py``. It
prints each case as it finishes, and the whole run takes under 4 s on four
processes. The figures below come from that run under the case names it
printed, except the measured figure, which is the bench's ``+test=workload``
run (``20534 column commands in 12071 channel pclk cycles``). Some lines of
the report::

  case                                       rate  R->W  W->R  W run  R run  ceiling
  spec pick                                  90.9  13.0  14.0   26.1   73.7     94.0
  refresh off                                92.5  11.8  11.6   31.6   88.0     94.1
  lag masks, paused hold                     88.4  13.9  13.9   23.2   72.9     94.0
  best of 15 hold settings                   91.1  (AGE_LIMIT 128)
  refresh phase and turn, 40 cases           90.4 to 91.6

  bound 91.1% (spec pick 90.9%), switch ceiling 94.0%, measured 85.1%

The losses of the case ``spec pick`` split as follows, per channel, in the
window of 1,509 pclk cycles.

.. list-table::
   :header-rows: 1

   * - cause
     - lost cycles
     - share of the window
     - derived from
   * - fewest read-write switches (11 each way)
     - 88.0
     - 5.8%
     - switch count of ``refresh off``
   * - further switches and gaps at the ends of runs
     - 25.9
     - 1.7%
     - ``refresh off``, less the row above
   * - refresh
     - 24.0
     - 1.6%
     - ``spec pick`` against ``refresh off``
   * - row misses and bank-group conflicts
     - 0
     - 0%
     - ``no read-write turnaround`` reaches 100.0%
   * - total
     - 137.9
     - 9.1%
     - ``spec pick`` reaches 90.9%

Refresh costs through the queue and not through the column slot. The entries
of a bank under refresh wait about 152 cycles, and while they hold queue
entries the runs are shorter (on average 26 writes and 74 reads, against 32
and 88 with refresh off), so the pick makes 27 switches in the window
instead of 23. Row misses and bank groups cost nothing, because the queue
always holds another hit while a bank is closed and reopened.

.. list-table::
   :header-rows: 1

   * - case
     - line_rate_pct
   * - measured (bench ``+test=workload``)
     - 85.1
   * - ceiling of any pick, refresh ignored (switch ceiling of ``spec pick``)
     - 94.0
   * - ``spec pick``, no age hold
     - 90.9
   * - best of 15 hold settings (``AGE_LIMIT`` 128)
     - 91.1
   * - ``AGE_LIMIT 64 hold``, the count running through refresh
     - 82.5
   * - ``AGE_LIMIT 64 hold, paused by refresh``
     - 91.0
   * - ``refresh off``
     - 92.5
   * - ``lag masks`` of Specification, section Partition pipeline
     - 87.7
   * - ``lag of new entries only``
     - 88.3
   * - ``masks after ACT, PRE and REF only``
     - 90.3
   * - ``lag masks, paused hold``
     - 88.4
   * - ``lag masks, refresh off``
     - 90.3
   * - ``QUEUE_DEPTH 32`` and ``QUEUE_DEPTH 40``
     - 93.4 and 94.8
   * - ``lag masks, paused hold`` at ``QUEUE_DEPTH`` 32 and 40
     - 90.5 and 92.9

The rules allow about 91% on this workload, 90.4 to 91.6% over 40 refresh
phases and turn positions and 91.3% with the ports in plain rotation
(``rotation order``). The specified pipeline does not reach 90%. The one-cycle
delay of a new entry, whose registered bits start at 0, takes 2.6 points by
itself, and the masks after ACT, PRE and REF take 0.6. With the lag masks and the age hold
as the RTL has it, the model gives 88.4%, so at ``QUEUE_DEPTH`` 24 the
specified pick misses the goal on this workload even with a perfect supply.
The lag masks with refresh off give 90.3%, the figure of the refresh-off
scratch run in the first table, whose RTL is not recorded. At ``QUEUE_DEPTH``
32 the pipeline as specified gives 90.5%. The 3.3 points between 88.4% and
the measured 85.1% come from parts of the block that the model leaves out.

The model leaves out the port stages, the response of the crossbar to
back-pressure, the input-queue credit, the 64 slots per channel, the ECC
latency of the data path and the release path. Its arrival order is that of
the queueing model, whose channels take one line per pclk cycle. Channels 1
to 7 are given the refresh phase of channel 0. The same-address rule is
left out, because no two lines in the window share an address. Each pick
figure is one schedule per case, not a proof over arrival orders, and the
ceiling holds only for the order it was counted on (``rotation order`` gives
94.0% too). The RTL was not changed. The bench's twelve runs were built and
run once, and all of them passed.
