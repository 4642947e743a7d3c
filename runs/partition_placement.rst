Partition placement, runs 1 to 5
================================

The first placements of ``hbmc_chan`` decided the synthesis style, the core
size and one timing exception.

Run 1 used hierarchical synthesis (modules above 4,000 cells kept), ABC over
LVT, RVT and SLVT, a 52 um wide core sized with a 12% growth allowance, and no
setup repair at placement. The pclk WNS was -696.6 ps. The worst path ran
from the input queue's head through the splitter into the scheduler's bank
state, 1,691 ps of logic against 1,176 ps, with 250 ps of buffers across the
317 um tall block. ABC chose RVT for about three quarters of the cells,
because the three flavours have the same area in its view.

Run 2 synthesized flat (cells keep their hierarchical names), mapped with ABC
to LVT only so that timing repair moves critical cells to SLVT, and added
``repair_timing -setup`` after ``repair_design``. Every failing pclk endpoint
but five was one crossing, the input queue's storage read through the
splitter::

    -73.5  980.1  u_queue.g_entry[11].entry_data[21]_reg/QN -> g_pc[0].u_sched.u_bank_state.hits[172]_reg/D
    -7.8  1182.2  cmd_row_bank[6]_reg/QN -> g_pc[1].u_sched.entry_row_ok[5]_reg/D

An entry is read only after its write pointer has passed the two-flop
synchronizer, so its data has a whole pclk period. The constraints now bound
the storage flops to pclk at 1,250 ps, and keep the 943 ps bound on the Gray
pointers and status synchronizers. The placed area came out only 1.5% over
the synthesized area after the scan swap, so the 12% allowance left the core
at 52.5%. The allowance is now 2%, which sizes the core at 58% of the placed
and repaired area.

Run 5 took the RTL with ``QUEUE_DEPTH`` 24 and a 32-line input queue. Every
clock is met at placement.

.. list-table::
   :header-rows: 1

   * - run
     - synthesized cells
     - die (um)
     - utilization
     - WNS fclk / pclk (ps)
     - SLVT
   * - 1
     - 63,815
     - 52 x 317
     - 54.1%
     - 0 / -696.6
     - 4.5%
   * - 2
     - 55,284
     - 73.5 x 205.7
     - 52.5%
     - 0 / -73.5
     - 2.4%
   * - 3
     - 55,284
     - 70.3 x 196.6
     - 57.5%
     - 0 / -5.0
     - 0.1%
   * - 5
     - 55,168
     - 68.8 x 192.2
     - 56.7%
     - +209.8 / +4.2
     - 0.2%

The worst pclk path of run 5 has +4.2 ps (``u_queue.rptr_bin[0]_reg`` to
``g_pc[0].u_sched.entry_ordered[22]_reg``, 1,179 ps of arrival). It leaves no
margin for the clock tree. A register between the queue head and the
scheduler's enqueue would take the read mux and the splitter out of it; that
change is not made yet. The clock tree, hold and routing were not run.

Run 6 is the landed RTL, as CI builds it: 46,715 synthesized cells with the
clock gates inserted by synthesis, a 65.6 x 183.1 um die, 57.2%, fclk
+198.1 ps and pclk -1.5 ps (``u_queue.rptr_bin[0]_reg`` to
``g_pc[0].u_sched.u_bank_state.hits[19]_reg``, 1,190 ps), SLVT 0.0%.
