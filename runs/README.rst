Runs
====

Each row is one run of the flow or of a check that decided something. Timing
is at the SS corner (0.63 V, 100 C) with 5% OCV derates and the
specification's setup uncertainty, with ideal clocks and placement
parasitics before the clock tree, propagated clocks after it, global-route
parasitics at global route and extracted ones after detailed routing. WNS
and TNS are per capturing clock. Hold is the worst of SS and FF, measured
from the clock tree on. Where a run did not reach a stage, its figure is
marked n/a.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS fclk / pclk (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - ``hbmc_chan``
     - placement, 52 x 317 um
     - 0 / -696.6
     - -602,430
     - n/a
     - n/a
     - n/a
     - 8,500
     - partition_placement
   * - 2
     - ``hbmc_chan``
     - placement, 73.5 x 205.7 um
     - 0 / -73.5
     - -23,589
     - n/a
     - n/a
     - n/a
     - 7,633
     - partition_placement
   * - 3
     - ``hbmc_chan``
     - placement, 70.3 x 196.6 um
     - 0 / -5.0
     - -27.2
     - n/a
     - n/a
     - n/a
     - 7,617
     - partition_placement
   * - 6
     - ``hbmc_chan``
     - placement, 65.6 x 183.1 um, the landed RTL (as in CI)
     - +198.1 / -1.5
     - -3.1
     - n/a
     - n/a
     - n/a
     - 6,556
     - partition_placement
   * - 4
     - ``hbmc``
     - placement, 593.0 x 241.9 um
     - -140.7 / 0
     - -49,534
     - n/a
     - n/a
     - n/a
     - 12,864
     - top_placement
   * - 5
     - ``hbmc_chan``
     - placement, 68.8 x 192.2 um, ``QUEUE_DEPTH`` 24
     - +209.8 / +4.2
     - 0
     - n/a
     - n/a
     - n/a
     - 7,181
     - partition_placement
   * - 8
     - ``hbmc``
     - global route, 555.0 x 232.7 um
     - -1.3 / 0 (placed)
     - -2.4
     - n/a
     - 9,844
     - n/a
     - 13,262
     - top_placement
   * - 9
     - ``hbmc``
     - placement, 555.0 x 232.7 um
     - -3.1 / 0
     - -12.7
     - n/a
     - n/a
     - n/a
     - 13,369
     - top_placement
   * - 7
     - ``hbmc_chan``
     - detailed route, fill, GDS; 65.4 x 182.5 um
     - 0 / -95.4 (routed, extracted)
     - -7,894.8
     - met, +25.0 ps
     - 0
     - 0 (router and sign-off DRC)
     - 7,141 after the tree
     - partition_layout
   * - 8
     - ``hbmc_chan``
     - detailed route (12 iterations), threshold-voltage ECO, GDS, whole sign-off; 67.1 x 187.4 um
     - 0 / -90.7 (global route); 0 / -146.8 routed and extracted; met after the ECO
     - -12,114.0 routed; 0 after the ECO
     - -17.2 ps (pclk, FF)
     - 0
     - 40 (router); sign-off DRC passes
     - 7,722 after the tree
     - partition_run8
   * - 10
     - ``hbmc``
     - global route, 555.0 x 232.7 um
     - -9.7 / 0 (placed)
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - top_global_route
   * - 11
     - ``hbmc``
     - global route, 555.0 x 234.9 um
     - -7.8 / 0 (placed)
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - top_global_route
   * - 12
     - ``hbmc``
     - clock tree and global route, 555.0 x 234.9 um
     - -205.5 / 0 (global route)
     - -81,760.1
     - -114.7 ps (fclk)
     - 0
     - n/a
     - 15,454 after the tree
     - top_layout
   * - 12R
     - ``hbmc``
     - detailed route of run 12, stopped in its second iteration
     - n/a
     - n/a
     - n/a
     - 0
     - 80,697 after the first iteration
     - n/a
     - top_layout
   * - 13
     - ``hbmc``
     - clock tree with split gates (stopped in repair), 568.6 x 239.2 um
     - -1.4 / 0 (placed); -402.3 before repair
     - -61,635.3 before repair
     - n/a
     - n/a
     - n/a
     - 13,331 placed
     - top_layout
   * - 14
     - ``hbmc``
     - placement (crossbar region with the grant flops), 568.6 x 239.2 um
     - -1.4 / 0 (placed, as run 13)
     - -2.8
     - n/a
     - n/a
     - n/a
     - 13,331 placed
     - top_layout
   * - 15
     - ``hbmc``
     - placement, port and crossbar flops held in the region's box
     - -341.9 / 0 (placed)
     - -190,763.2
     - n/a
     - n/a
     - n/a
     - 13,500 placed
     - top_layout
   * - 16
     - ``hbmc``
     - clock tree and global route, RTL of 6e0397e
     - -10.3 / 0 (placed); -211.2 after the tree; -282.5 at global route
     - -120,431.7 (global route)
     - -98.1 ps (fclk, global route)
     - 0
     - n/a
     - n/a
     - top_layout
   * - 17
     - ``hbmc``
     - clock tree and global route; no clock gates on the port stages and the crossbar
     - -37.9 / 0 (placed); -17.7 after the tree; -112.6 at global route
     - -33,294.8 (global route)
     - -126.2 ps (fclk, global route)
     - 0
     - n/a
     - 15,746 after the tree
     - top_layout
   * - 17r
     - ``hbmc``
     - run 17 routed (nine router passes), threshold-voltage ECO, GDS, views, whole sign-off (FAIL, then OPEN with the fixed configuration)
     - -109.6 / 0 (extracted, after the ECO); -182.9 before it
     - -22,045.5 (after the ECO)
     - -111.1 ps (fclk, SS)
     - 0
     - 0 router markers; DRC passes on 274 of 1,368 windows
     - 15,746 after the tree
     - top_layout
   * - 18
     - ``hbmc``
     - clock tree and global route on run 17's placement; SRAM clock buffers, routed partition views
     - -58.4 after the tree; -113.6 at global route, -62.8 after repair there
     - -1,806.1 (global route, repaired)
     - -56.2 ps (fclk, global route, repaired)
     - 0
     - n/a
     - 15,693 after the tree
     - top_layout
   * - 17g
     - ``hbmc``
     - run 17's final database with its power grid built again (M8 and M9 2 um every 6 um, M5 over the SRAMs); sign-off of grid and ir only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,746 after the tree
     - top_layout
   * - 19
     - ``hbmc``
     - clock tree; global route failed (congestion after repair); routed partition views, new power grid, sclk repaired
     - -47.8 / 0 (placed); -58.7 after the tree; -158.1 at global route before repair
     - -9,562.9 (after the tree)
     - -12.9 ps (fclk, after the tree)
     - 0 before repair; congestion after it
     - n/a
     - 13,739 placed
     - top_layout
   * - 19a
     - ``hbmc``
     - clock tree and global route: run 19's scripts on the partition's views from its clock tree (trial of run 19's cause)
     - -22.2 / 0 (placed); -55.2 after the tree; -147.6 at global route after repair (-137.1 before)
     - -142,213.1 (global route, repaired)
     - -50.6 ps (fclk, global route)
     - 0
     - n/a
     - 13,730 placed
     - top_layout
   * - 9
     - ``hbmc_chan``
     - whole sign-off, SIGNOFF PASS; 67.1 x 186.8 um, RTL without the auto-precharge pin; clock gate copies, chains stitched along the leaves, hold margin 5 ps at three corners and in shift mode
     - 0 / -0.5 (placed); met at global route after repair (-18.1 before); met routed after 4 threshold-voltage swaps (-16.6 before)
     - 0 after the ECO
     - met in both modes at SS, TT and FF (+2.3 ps worst)
     - 0
     - 0 (router, sign-off DRC)
     - 7,308 routed
     - partition_run9
   * - 20
     - ``hbmc``
     - clock tree and global route on the present RTL and run 9's clock-tree views, with the fclk trunk
     - -28.8 / 0 (placed); -8.3 after the tree; -18.2 at global route after repair (-79.8 before)
     - -2,283.9 (global route, repaired)
     - met at SS, TT and FF (global route, +3.8 ps)
     - 0
     - n/a
     - 14,353 placed
     - top_layout
   * - 21
     - ``hbmc``
     - global route on the present RTL and run 9's routed views, the crossbar's state held at the centre during placement
     - -4.0 / 0 (placed); -5.6 after the tree; -56.4 at global route after repair (-75.1 before)
     - -6,433.7 (global route, repaired)
     - met at SS, TT and FF (global route)
     - 0
     - n/a
     - 14,378 placed
     - top_layout
   * - 22
     - ``hbmc``
     - global route, as run 21 with the slice ends and drain state held at their slices during placement; the route after the repair ends with congestion
     - -1.6 / 0 (placed); -2.8 after the tree; -133.1 at global route before repair
     - -4.5 (after the tree)
     - met at SS, TT and FF (after the tree)
     - 20 after the repair
     - n/a
     - 14,382 placed
     - top_layout
   * - 23
     - ``hbmc``
     - clock tree; global route stopped without converging, as run 22 with the grant registers held in the state columns
     - -3.9 / 0 (placed); -2.2 after the tree
     - -2.2 (after the tree)
     - met at SS, TT and FF (after the tree)
     - not converged
     - n/a
     - 14,429 placed
     - top_layout
   * - 24
     - ``hbmc``
     - global route at 14 threads, with the grant registers beside the state columns; detailed route stopped at 30% of its first pass
     - -1.9 / 0 (placed); -10.7 after the tree; -105.6 at global route before repair, -23.2 after it
     - -23.2 (global route, repaired; 85 endpoints, all behind request and release inputs)
     - met at SS, TT and FF (global route)
     - 0
     - n/a
     - n/a
     - top_layout
   * - 9 (rebuilt)
     - ``hbmc_chan``
     - run 9 built again from the committed files on a new machine at 12 threads, whole sign-off, SIGNOFF PASS
     - as run 9 (0 / -0.5 placed; met routed after the same 4 swaps)
     - 0 after the ECO
     - met in both modes at SS, TT and FF (+2.3 ps worst)
     - 0
     - 0 (router, sign-off DRC)
     - 7,308 routed
     - partition_run9
   * - 10
     - ``hbmc_chan``
     - detailed route, fill, GDS, views, whole sign-off on the RTL with the reset hand-over; 67.068 x 187.380 um
     - 0 / -3.5 placed; met routed (+5.9 ps at SS after 2 swaps)
     - 0 after the ECO
     - -2.6 ps at FF in shift mode on 2 scan inputs (pending); functional met (+2.7 ps at FF)
     - 0
     - 0 (router, sign-off DRC)
     - 7,335 routed
     - partition_run10
   * - 11
     - ``hbmc_chan``
     - detailed route, views, whole sign-off; shift mode timed with ``scan_en`` free, references picked with parasitics loaded
     - met routed (+1.8 ps at SS after 2 swaps)
     - 0 after the ECO
     - met in both modes (+2.1 ps at FF); 3 scan-input delay cells on no supply net (grid and IR drop failed)
     - 0
     - 0 (router, sign-off DRC)
     - 7,336 routed
     - partition_run11
   * - 12
     - ``hbmc_chan``
     - run 11 with the delay cells' supply tied; whole sign-off passes (27 passed)
     - met routed (+1.8 ps at SS after 2 swaps)
     - 0 after the ECO
     - met in both modes at SS, TT and FF (+2.1 ps at FF)
     - 0
     - 0 (router, sign-off DRC)
     - 7,336 routed
     - partition_run11
   * - 13
     - ``hbmc_chan``
     - the FIFO's per-entry credit count (a7a86d6), from synthesis; whole sign-off passes (27 passed)
     - met routed (+5.0 ps at SS after 2 swaps)
     - 0 after the ECO
     - met in both modes at SS, TT and FF (+3.2 ps at FF)
     - 0
     - 0 (router, sign-off DRC)
     - 7,365 routed
     - partition_run13
   * - 13r
     - ``hbmc_chan``
     - run 13 built again from an empty folder on a new machine, 12 threads; whole sign-off passes (27 passed)
     - as run 13 (+5.0 ps at SS after the same 2 swaps)
     - 0 after the ECO
     - as run 13 (+3.2 ps at FF)
     - 0
     - 0 (router, sign-off DRC)
     - 7,365 routed
     - partition_run13
   * - 25
     - ``hbmc``
     - run 24 on the rebuilt partition views, 14 threads; placement, tree stage not finished when recorded
     - -1.9 / 0 (placed, as run 24)
     - -6.6 (placed)
     - n/a
     - n/a
     - n/a
     - 14,425 placed
     - top_layout
   * - 26
     - ``hbmc``
     - run 25 with the inputs' hold delay at the port (``flow/input_hold.tcl``), 14 threads; tree stage, global route in two stages (repair, then a whole route); detailed route stopped for want of memory in its second pass, then started again alone (450 violations after pass 5, stopped in pass 6 after 7 h 5 min)
     - -1.9 / 0 (placed, as run 24); met / met after the tree (fclk +21.5 worst, ``rel5_ready``); -140.4 / met at global route before repair, -33.3 / met after it
     - 0 after the tree; -45,302.4 at global route before repair, -790.6 after it
     - met at SS, TT and FF after the tree; -21.0 at global route before repair, -4.7 (fclk, one endpoint) and -1.7 (rclk, one) after it
     - 0
     - n/a
     - n/a
     - top_layout
   * - 27p
     - ``hbmc``
     - placement trial of the repaired RTL on partition run 10's placement views, 3 threads
     - -2.1 / 0 (placed)
     - -14.2
     - n/a
     - n/a
     - n/a
     - n/a
     - top_layout
   * - 28
     - ``hbmc``
     - the present RTL (a7a86d6) on partition run 13's views, 14 threads; placement and tree stage; global route's repair stopped twice (EST-0104, then RSZ-3009 at its hold repair after setup -42.9 ps over 2,029 endpoints), started a third time
     - -2.5 / 0 (placed); met / met after the tree (fclk +4.4 worst, a clock-gate enable in slice 4)
     - -15.0 (placed); 0 after the tree
     - met at SS, TT and FF after the tree (1,405 input delay cells, 2,214 hold cells)
     - n/a
     - n/a
     - 14,713 placed
     - top_layout
   * - 28t
     - ``hbmc``
     - global-route trials on run 28's grid, 4 to 5 threads: b28 (run 28's placement), x028 (crossbar registers free), r1 (crossbar in strips), t62 (partitions at 62%), a1 (per-layer adjustments)
     - -101.4 / -89.9 / -3,918.9 / -103.1 / -100.1 (ideal clocks)
     - n/a
     - n/a
     - 0 / 0 / 4,083 / 0 / 0
     - n/a
     - 14,713 / 14,711 / 14,754 / 14,767 / 14,713 placed
     - top_layout
   * - pc1
     - ``hbmc_chan``
     - detailed-route trial of partition run 13's global route with half of M2, 40% of M3 and 15% of M4 to M6 kept, 6 threads
     - n/a
     - n/a
     - n/a
     - 0
     - 2 after pass 6, stopped in pass 7 (run 13: 0 after pass 5); router processor time within 2% of run 13's in passes 0 to 4
     - 7,063
     - top_layout
   * - t29
     - ``hbmc``
     - trial of the present RTL on partition run 13r's clock-tree views: placement and tree stage at 3 threads, global route's repair at 8 threads, stopped by hand in its setup repair after 3 h
     - -1.9 / 0 (placed); met / met after the tree; -130.9 / met at global route before repair
     - -7.0 (placed); 0 after the tree
     - met at SS, TT and FF after the tree (1,410 input delay cells, 2,186 hold cells)
     - n/a
     - n/a
     - 14,700 placed
     - top_layout
   * - B1
     - ``hbmc``
     - bench, clock gates in the RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench_speed
   * - B2
     - ``hbmc``
     - bench, twelve runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - line_rate
   * - B3
     - ``hbmc``
     - bench, input queue write and command pick latencies
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - latency
   * - F1
     - ``hbmc_chan``
     - flow check on run 5's placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - flow_check
   * - U1
     - both
     - FIFO reset bench, slice bench's retry case
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fifo_reset

Runs 1 to 3 had ``QUEUE_DEPTH`` 32 and a 16-line input queue; run 5 has 24
and 32 lines. Sizes per run are in the size table of the README.
