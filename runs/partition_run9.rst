Partition run 9: hold, slew and the router's spot
================================================

Run 9 takes ``hbmc_chan`` from the RTL without the auto-precharge pin
through the committed flow, with the fixes below, each aimed at a miss of
run 8 (see the record of partition run 8).

The router's last 40 violations of run 8 sat in one spot about 10 um wide at
(45, 140) um. That spot held 24 of the partition's 152 clock gates within
7 um of each other, beside the logic of their enables, and each gate drove
the BUFx12 root of its own small tree (5 sinks), so 25 BUFx12 and 24 ICGx1
stood in 132 um\ :sup:`2` at 70% local density. The flow now gives each
clock gate with more than 24 registers a copy next to each group of 24, as
the top already did, so that the gates stand among their registers (84
gates split in run 9).

Run 8 took 4,490 hold cells on scan hops. The chains were stitched by
location before the tree, so that 5,662 of the 7,113 hops joined flops on
different leaves. The tree stage now stitches each chain again along the
leaves (``flow/scan_order.tcl``): 909 hops between leaves remain. The count
of hold cells, though, is set mostly by the margin. At FF, 4,236 of the
7,114 scan inputs had 10 to 20 ps of hold slack before the repair and only
157 were negative, so run 8's margin of 15 ps gave almost every hop a cell.
Hold improved from the global to the detailed route at both levels (run 8:
-18.6 ps at global route, -17.2 ps routed; top run 17: -126.2 and
-111.1 ps), so the margin is now 5 ps at the tree and at global route, and
the global route repairs hold as well. Hold is repaired at SS, TT and FF,
and once more against the shift mode's constraints in a session of its own
(its port budgets count from the mean arrival of sclk over all trees, which
left ``scan_out5`` at -14.4 ps in run 8).

Slew is repaired 20% below the 320 ps limit at placement, after the tree
and at global route, because the routed wires added up to 28 ps in run 8.
Leaf clusters of the tree are at most 30 um across (40 before), and clock
nets are routed from M4 up, where the tree's wires were estimated. Global
route repairs setup with a 40 ps margin, since setup lost 56 ps from the
global to the detailed route in run 8.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - cells placed, utilization at placement
     - 51,944, 58.3%
     - 52,036, 58.6%
   * - placed WNS at SS, fclk / pclk
     - 0 / -4.0 ps
     - 0 / -0.5 ps
   * - scan hops between leaves
     - 5,662 of 7,113
     - 909
   * - hold cells added after the tree (functional, shift)
     - 4,490 on scan hops
     - 427, 3
   * - hold and delay cells after the tree
     - 6.12% of cell area
     - 0.60% (scan shift 0.47%, boundary 0.13%)
   * - utilization after the tree
     - 64.2%
     - 61.3%
   * - skew fclk / pclk / rclk after the tree
     - 24 / 38 / 4 ps
     - 19 / 45 / 5 ps
   * - insertion fclk / pclk (max) after the tree
     - 208 / 375 ps
     - 219 / 370 ps
   * - worst clock-pin slew at SS, global-route estimate
     - n/a
     - 63.6 ps
   * - global route before repair, pclk setup / hold
     - -90.7 / -18.6 ps
     - -18.1 / -1.5 ps
   * - global route after repair, setup / hold
     - not repaired
     - met (+28.5 ps) / met (+3.2 ps) at SS, TT and FF
   * - global-route overflow, wire
     - 0
     - 0, 447,778 um (M2 51%, M3 60%)

The figures after the tree come from ``scripts/layout_figures.tcl`` on
``4_cts.odb``; the others from the stages' logs.

.. image:: ../doc/hbmc_chan_run9_units.png

.. image:: ../doc/hbmc_chan_run9_congestion.png

.. image:: ../doc/hbmc_chan_run9_clock.png

The pictures are run 9 at global route, drawn by ``scripts/picture_data.tcl``
and ``scripts/draw_pictures.py`` (``make pictures``): the cells by unit with
the ten worst setup paths, the global router's usage of each routing cell,
and the clock tree's cells coloured by their arrival at SS.

Detailed route, ECO and sign-off
--------------------------------

The detailed route ran at 12 threads and converged in eight iterations
without a violation left, in 7,810 s and 22 GB (run 8: 40 left after 12
iterations in 12,581 s). No spot held the router's last iterations.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations, run 9
     - 25,315
     - 5,330
     - 4,757
     - 200
     - 30
     - 5
     - 5
     - 0
   * - violations, run 8
     - 31,926
     - 7,704
     - 6,813
     - 1,462
     - 662
     - 458
     - 367
     - 276

On the extracted wires pclk missed setup by 16.6 ps on two endpoints at SS,
and the ECO swapped four cells to faster threshold voltages in place (setup
met). The whole sign-off, ``signoff run signoff/hbmc_chan.toml -j 8
--record`` (``build/signoff/chan_run9``, 1,014 s), reads::

  SIGNOFF PASS hbmc_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - run 8 after the ECO
     - run 9
   * - setup at SS / TT / FF
     - met (+0.034 ps at SS)
     - met (+3.3 ps at SS, +300.5 ps at TT, +341.2 ps at FF)
   * - hold at SS / TT / FF, functional
     - -17.2 ps at FF, 20 endpoints
     - met (+14.6 / +6.3 / +2.8 ps)
   * - hold in shift mode, worst
     - ``scan_out5`` -14.4 ps at FF
     - met (+2.3 ps at FF, ``scan_in1``)
   * - slew at SS
     - 58 pins over 0.32 ns, up to 0.348 ns
     - 0 pins over, worst 0.283 ns
   * - clock slew at TT
     - 85.0 ps on 52 pins
     - 49.9 ps (at most 60)
   * - port skew, pclk / fclk / rclk at SS
     - passes
     - 25.0 / 2.3 / 2.8 ps
   * - routing and LVS trace
     - 40 markers, 5 shorts
     - 0 violations, 0 shorts, 0 opens
   * - DRC
     - passes on 36 of 133 windows drawn
     - passes (258 rules)
   * - static IR drop VDD / VSS
     - 0.23%
     - 0.19% / 0.22% (at most 0.5%)
   * - power at TT under the workload
     - 7.45 mW
     - 7.67 mW
   * - mutants, all / control
     - passes
     - 28 of 30 / 19 of 20
   * - wire length
     - 377,720 um
     - 352,527 um
   * - verdict
     - OPEN, 22 passed
     - PASS, 27 passed

The setup and hold slacks of the sign-off are small (+3.3 ps and +2.3 ps at
their worst), so a change to the partition's flow that moves its repair
must be taken through the sign-off again.

Hand-off views again
--------------------

The views were written again from run 9's final database by the committed
``flow/handoff.tcl``, one corner a session at 2 threads, into a folder of
their own (``build/chan_views_check``). The Liberty files of SS, TT and FF,
the LEF, the netlist and both SDC files came out byte for byte as the views
that top run 21 was placed on, and the DEF is now among them. Each corner's
view carries its own delays: ``line_credit`` from ``fclk`` at the smallest
load reads 414.9 ps at SS, 299.8 ps at TT and 233.7 ps at FF, so the fast
view does not carry the slow corner's clock-to-output.

Run 9 rebuilt on a new machine
------------------------------

The build folder was lost with the machine it stood on, so run 9 was built
again from the committed files with an empty build folder, through
``make views-hbmc_chan NUM_THREADS=12`` (``build/logs/s15/chan.log``), and
signed off again. Every figure that the two builds share came out the same:
52,036 cells and 58.6% at placement with pclk -0.5 ps over 3 endpoints,
427 hold cells after the tree, 447,778 um at global route with pclk
-18.1 ps and hold -1.5 ps before the repair and both met after it, the
router's violations by iteration (25,315, 5,330, 4,757, 200, 30, 5, 5, 0)
and its 352,527 um of wire, and the four threshold-voltage swaps of the ECO.

.. list-table::
   :header-rows: 1

   * - stage (12 threads)
     - wall time (s)
   * - synthesis
     - 130
   * - floorplan and grid
     - 14
   * - placement
     - 353
   * - scan stitching
     - 12
   * - clock trees
     - 1,527
   * - global route
     - 802
   * - detailed route
     - 9,298
   * - ECO
     - 304
   * - final database and GDS
     - 142
   * - hand-off views
     - 227
   * - total
     - 12,809 (3 h 33 min)

The detailed route took 9,298 s against run 9's 7,810 s, because it shared
the machine with a four-thread trial of the top for most of its time; its
results did not change. The whole sign-off, ``signoff run
signoff/hbmc_chan.toml -j 6 --record`` (``build/signoff/chan_run9r``),
reads::

  SIGNOFF PASS hbmc_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

in 3,006 s beside the top's placement and tree stages at 14 threads (run 9:
1,014 s at 8 cores alone). Its 16 figures, written with ``--record``, left
``runs/signoff.csv`` unchanged: setup +3.3 ps and hold +2.3 ps at their
worst, 7,307.9 um2 of cells, 352,527 um of wire, 7.67 mW.
