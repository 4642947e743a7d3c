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
refresh. The remaining gap comes from the refreshes themselves and from bank
conflicts between the eight streams, whose random start addresses put
several streams on one bank with different rows.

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
