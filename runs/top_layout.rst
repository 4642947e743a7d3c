Top floorplan and first clock tree (runs 10 to 12)
==================================================

Floorplan (runs 10 and 11)
--------------------------

Run 8's global route overflowed 9,844 times, mostly on M4 and M6 between
x = 100 and 300 um. The cause was the pin placement, not the band's height:
the south pins had been packed at the minimum pitch into the west 452 um of
the die, so channel 7's pins stood up to 140 um west of its partition and
every channel's commands ran sideways along the band. Run 10 places each
channel's pin group under its own partition and the centre group of 1,119
pins under the crossbar, and stands each SRAM at the end of its partition
away from the centre (MY in the west half), so that no granted line crosses
its own SRAM. Run 11 sizes the band from the free core as the floorplan
check defines it.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - utilization beside the partitions
     - global-route overflow
     - fclk WNS at placement (ps)
   * - 8
     - 555.0 x 232.7
     - 55.1%
     - 9,844
     - -1.3
   * - 10
     - 555.0 x 232.7
     - 55.5%
     - 0
     - -9.7
   * - 11
     - 555.0 x 234.9
     - 53.1%
     - 0
     - -7.8

Placement and clock tree (run 12)
---------------------------------

Run 12 places the top of run 11's floorplan against the partition's views
from its clock tree (``abstract_cts``): 101,620 cells, 13,322 um\ :sup:`2`,
fclk WNS -3.1 ps and every pclk and rclk met at SS with ideal clocks. The
chains are stitched as planned, 17 at the top (eight on fclk of 1,467 or
1,468 flops, one per pclk of 298, one on rclk of 102).

Three clock-tree trials came first, each stopped once its cause was clear:

.. list-table::
   :header-rows: 1

   * - trial
     - partition view
     - symptom
     - cause and fix
   * - A
     - from placement
     - strings of 15 to over 90 delay buffers in the fclk and pclk trees,
       hold -568 ps at FF, setup -3.4 ns at clock-gate enables
     - a view written before the partition's tree gives each clock pin the
       load of every flop as insertion (3.6 ns on pclk); the top now reads
       views from the partition's tree or routed layout
   * - B
     - from placement, insertion ignored
     - setup -3.7 ns at ``cmd2_row_addr[0]``
     - the same 3.6 ns stays in the view's arcs
   * - C
     - from the tree (191 ps fclk, 340 ps pclk, 167 ps rclk insertion)
     - setup -488 ps from ``rst_fclk_n`` to ``rel5_valid``
     - the reset's input delay was referenced to the tree's mean arrival
       (566 ps) under a bound that ignores clock latency; resets now count
       from the ideal edge in every SDC

The fourth run of the tree (D) builds the trees with the partitions'
insertion and repairs setup and hold at SS and FF. It took 35 minutes.

::

    cts: fclk   setup WNS   -180.6 ps  TNS   -40129.6 ps  failing endpoints 1007
    cts: fclk   hold  WNS   -103.5 ps  TNS    -8907.6 ps  failing endpoints 603
    cts: pclk0 to pclk7 and rclk: setup and hold met

The worst fclk paths run from the crossbar's credit registers through the
arbiters and the grant wires to the enables of clock gates in the far
slices. A clock gate sits above its registers in the tree, so its enable
must arrive earlier than a register's data would, and the tree's delay
buffers, which match the top's registers to the partitions' 191 ps of
insertion, widen that gap: the timer reads 349 ps of fclk setup skew.
Hold repair stopped at -104 ps on scan inputs in the slices, where fixing
hold would break setup.

Global route after the tree (``flow/grt.tcl``, M2 to M7) left no overflow.
M2 to M4 carry 43 to 51% of their tracks, M6 36% and M7 5%.

::

    grt: fclk   setup WNS   -205.5 ps  TNS   -81760.1 ps  failing endpoints 1565
    grt: fclk   hold  WNS   -114.7 ps  TNS   -10613.8 ps  failing endpoints 602
    grt: pclk7  hold  WNS     -4.8 ps  TNS      -14.3 ps  failing endpoints 4
    grt: every other pclk and rclk: setup and hold met

``scripts/layout_figures.tcl`` on the tree's database (placement
parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - run 12 after the tree
   * - utilization beside the partitions
     - 53%
     - 60.5%
   * - fclk insertion, min / mean / max
     - at most 600 ps
     - 156 / 505 / 676 ps; SRAM clock pins 594 to 676 ps, partition
       pins 282 to 324 ps
   * - pclk insertion, mean (max)
     - at most 600 ps
     - 403 to 523 ps (419 to 552 ps)
   * - hold and delay cells
     - under 8% of cell area
     - 7.61%: scan shift 5.02%, level boundary 1.16%, other 1.12%, SRAM
       inputs 0.32%
   * - SLVT share
     - at most 35%
     - 2.71%

Detailed route trial (run 12)
-----------------------------

Run 12's global route was then routed in detail as a first pass, with 12
threads and the router stopped after four iterations
(``DROUTE_END_ITER=4``); an earlier start with 8 threads and the full 64
iterations reached 60% of its first iteration in 30 minutes and was
replaced by it. The trial was stopped during the second iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - time
     - violations at its end
     - memory
   * - 0
     - 57 min
     - 80,697
     - 18.6 GB (peak 21.9 GB)
   * - 1, at 40%
     - 33 min so far
     - 58,248 so far
     - 23.7 GB

At that rate the four iterations would have needed about three more hours,
too long to leave time for the final database and a whole sign-off run,
and run 12's placement is already superseded (its partition outline is run
7's, 65.4 x 182.5 um, and its clock gates are not split). The memory went to
the partition's run 8 route instead. The top's next route has to start
early in a session and on a placement whose timing is nearly met: the first
iteration alone leaves 2.9 times the partition's violations, and at this
size each iteration takes about an hour.

Clock gates (run 13)
--------------------

Run 12's worst fclk paths end at clock-gate enables in the far slices,
whose gates see the clock 232 ps before their registers. The clock-tree
stage now splits every top gate with more than 24 registers into copies,
each placed at the centre of its group of neighbours (131 gates, 195 copies
on run 12's placement), so that each copy sees about its registers' own
arrival. Run 13 places the top of the frozen RTL against run 8's partition
views from its tree (die 568.620 x 239.220 um, partitions 67.068 x
187.380 um): 101,829 cells, 13,331 um\ :sup:`2`, fclk -1.4 ps at placement.

The split did not help. Before repair the tree stage reported fclk -402.3 ps
over 1,711 endpoints, against -407.7 ps over 1,703 in run 12, and the worst
endpoint is again an enable of the gate ``_172944_``, now of its copy
``_172944__split1``. A timing report on run 13's tree (placement
parasitics, SS) shows why:

.. code-block:: text

   590.8  u_xbar.g_chan[7].credit_held[5]_reg/CLK
   669.9  .../QN
   ...    arbitration logic at the crossbar (AND4, OA211, OA33, AO21, AND3)
   1133.1 _123644_/Y (AND3x1)
   1353.3 place17341/Y (BUFx2, fan-out 20)          wire towards slice 7
   1586.0 _125568_/Y (NAND2x1, 50.7 fF, fan-out 9)   u_xbar.g_chan[7].grant_any
   1769.3 _172944__split1/ENA                        183 ps of wire
   1357.6 _172944__split1/CLK, setup 150.3 ps       slack -580.7 ps

The gate holds slice 7's grant registers (``grant_bank``, ``grant_col``,
``grant_context``, ``allocate_mask``, 69 flops), and its enable is the
crossbar's ``grant_any`` of channel 7. The arbitration at the centre takes
about 540 ps, and the wire to the far slice, with the enable's fan-out to
the gate copies, another 640 ps. The copies see their clock 233 ps before
the launching register and need 150 ps of setup at that slew. Even as plain
registers with the enable in the data path, the far slices would miss by
about 300 ps, because the path from the credit register through the
arbitration to the far slice's registers is longer than one fclk cycle.

Run 13's record first called for a second register stage between the
crossbar and the slices. That stage would add a cycle from acceptance to the
input queue, which the requirements fix at five, and the next section shows
that the registers named after the slices are the crossbar's own.

Grant register (runs 14 to 16)
------------------------------

Flat synthesis names most of the crossbar's grant registers after the nets
that they drive: ``g_slice[c].u_slice.grant_context``, ``grant_slot``,
``grant_bank``, ``grant_col`` and ``grant_valid``, and the slot's
``allocate_mask`` and ``allocate_write``, 560 flops in all (70 a channel);
only ``grant_kind_q`` keeps the crossbar's name. The slice has no registers
of those names. The gate ``_172944_`` of run 13 is the clock gate of
channel 7's grant register, enabled by ``grant_any``.

Run 14 added those 560 flops to the floorplan's crossbar region. It placed
every cell exactly where run 13 did (101,829 cells, fclk -1.4 ps), and a look
at the database showed why: the region held 1,982 flops but no group, and
the placers did not act on it. With the flops in a group, the
global placer diverged at its first iteration (GPL-0304, run 15 trial). Run 15
then held the flops in the region's box after a first pass and placed the
rest again around them; fclk got worse, -341.9 ps over 1,861 endpoints at
placement, because the arbitration logic stayed spread between the centre
and the slices (credit register to ``spent`` through five buffers of wire).
The region is gone from the floorplan.

Placement is not the cause. In run 13 the grant flops already stood near
the centre (mean x of 233 to 359 um over the eight channels), and the
crossbar's channel state near its slice (channel 7's at 489 um). The gate
sees its clock 233 ps before its registers and needs 150 ps of setup, so an
enable that comes out of a 540 ps arbitration misses wherever the gate
stands. The RTL change (review L12) loads the grant register on every edge
instead: its fields are read only with ``grant_valid``, so it needs no
enable, and the latency stays at five cycles. Synthesis of the new RTL gives
95,765 cells and 8 clock gates fewer (run 15's netlist, also used by run 16).

Run 16 places that netlist as run 13 did. At placement fclk is -10.3 ps over
16 endpoints (run 13: -1.4 ps over 2). After the tree, before repair, fclk
is -307.3 ps over 2,317 endpoints (run 13: -402.3 ps over 1,711), and after
the tree stage's repair -211.2 ps over 1,018 endpoints, with hold -74.0 ps
over 407. The worst endpoints are now clock-gate enables at the centre,
gates of the port stages whose enable follows the grant:

.. code-block:: text

   649.4  u_xbar.g_chan[7].spent_reg/CLK (clock network 649 ps)
   ...    wire back to the centre (BUFx16f, BUFx6f, BUFx12f, 230 ps)
   1128.6 arbitration (AND3, OA33, OR3, AND5)
   1426.7 port stage (AO32, AO22, AO221, AOI211, NOR3)
   1506.4 _172915__split3/ENA
   1357.0 _172915__split3/CLK (clock network 414 ps), setup 84.1 ps
                                                slack -252.3 ps

Every gate's clock comes about 235 ps before its registers', so a gate whose
enable is decided late in the cycle loses that much against a plain enable.
Run 17 therefore synthesizes the port stages and the crossbar without clock
gates (645 gates instead of 701, 100,167 cells instead of 95,765).

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 17
   * - cells after synthesis
     - 95,765
     - 100,167
   * - fclk WNS placed
     - -10.3 ps, 16 endpoints
     - -37.9 ps, 900 endpoints
   * - fclk WNS after the tree, before repair
     - -307.3 ps, 2,317 endpoints
     - -126.7 ps, 2,949 endpoints
   * - fclk WNS after the tree stage
     - -211.2 ps, 1,018 endpoints
     - -17.7 ps, 244 endpoints
   * - fclk hold after the tree stage
     - -74.0 ps
     - -79.5 ps
   * - fclk at global route, setup / hold
     - -282.5 / -98.1 ps
     - -112.6 / -126.2 ps
   * - global-route overflow
     - 0
     - 0

Run 17's figures after the tree (``scripts/layout_figures.tcl`` on
``4_cts.odb``): 117,221 cells, 15,746 um\ :sup:`2`, utilization 60.0%
beside the partitions (target 53%), SLVT 2.29%, hold and delay cells 6.98%
of cell area (4.93% on scan-shift hops), fclk insertion 150 / 574 / 735 ps
(min / mean / max, the maximum at the SRAM clock pins) and pclk up to
579 ps. The top is not yet routed: its first detailed-route iteration took
57 minutes at 12 threads in run 12, so a route has to start early in a
session, on run 17's placement or a better one.

Clock tree of run 17, read
--------------------------

Arrivals of fclk at SS on run 17's tree before repair (``4_cts_tree.odb``,
clock wires estimated on M5 as the tree stage does, the routed partition's
views; ``scripts/tree_arrivals.tcl`` with ``BUFFER_SRAMS=1``, output in
``build/logs/tree_arrivals17.txt``):

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - min / median / max (ps)
   * - registers behind a clock gate
     - 6,537
     - 545 / 594 / 656
   * - registers without a gate
     - 5,206
     - 574 / 588 / 696
   * - SRAM clock pins
     - 16
     - 650 / 691 / 748
   * - partition ``fclk`` pins
     - 8
     - 354 to 408

Gated and ungated registers are balanced on the median; the spread of about
150 ps lies within each group. The tree builder times the 614 clock gates
and the eight partition pins as one macro tree, and delays the register
tree's root by eight BUFx12 (about 170 ps) to meet it. The macro tree
reaches the partition pins through seven levels of BUFx12 at 31 to 42 ps
each, and each partition adds about 208 ps inside (run 8). The insertion of
about 600 ps is therefore set by the trunk to the partitions: a trunk of its
own along the band, with the registers balanced to it, is the next step
for the 600 ps target.

The SRAM clock pins hang on the leaf net of the nearest ungated register,
and came 60 to 160 ps after that leaf's registers over the leaf's wire to
the SRAM's edge. ``flow/sram_clocks.tcl`` now gives each SRAM clock pin a
buffer of its own beside the SRAM, fed from the leaf buffer's input. On the
same tree: SRAM clock pins 589 / 613 / 649 ps, the ungated registers'
latest arrival 696 -> 648 ps, hold before repair -156.1 -> -112.4 ps, setup
unchanged at -126.7 ps. Moving each clock gate's clock pin up its chain of
tree buffers, until its registers' mean met the ungated median, moved 52 of
614 gates and changed neither the spread nor hold, and was left out.

Run 18: SRAM clock buffers and the routed partition's views
-----------------------------------------------------------

Run 18 takes run 17's stitched placement (``4_1_scan.odb``) through the
clock tree and global route again, at 3 threads beside run 17's detailed
route, with two changes: each SRAM clock pin gets its own buffer
(``flow/sram_clocks.tcl``), and the top is timed against the routed
partition's views (``CHAN_VIEWS=build/hbmc_chan/views``, run 8 after its
ECO) instead of the views from the partition's tree.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
   * - fclk after the tree stage, setup / hold
     - -17.7 / -79.5 ps
     - -58.4 / -38.6 ps
   * - fclk at global route, setup / hold
     - -112.6 / -126.2 ps
     - -113.6 / -91.6 ps
   * - fclk at global route after repair on its wires
     - not run
     - -62.8 / -56.2 ps (149 / 53 endpoints)
   * - global-route overflow
     - 0
     - 0
   * - cells after the tree
     - 117,221
     - 116,609
   * - utilization beside the partitions
     - 60.0%
     - 59.8%
   * - fclk insertion, min / mean / max
     - 150 / 574 / 735 ps
     - 149 / 561 / 672 ps
   * - fclk at the SRAM clock pins
     - 629 to 735 ps
     - 559 to 673 ps
   * - fclk at the partition pins
     - 354 to 400 ps
     - 329 to 385 ps
   * - pclk insertion, worst channel
     - 579 ps (pclk1)
     - 623 ps (pclk1, mean 604 ps)
   * - hold and delay cells
     - 6.98%
     - 6.54% (scan shift 4.87%, level boundary 1.08%)

Figures from ``scripts/layout_figures.tcl`` on each run's ``4_cts.odb``
(``build/logs/fig_top17.txt``, ``build/logs/fig_top18.txt``) and from the
stages' own reports. The SRAM buffers took 62 ps off the worst fclk
insertion and 35 ps off hold at global route. The routed partition's views
carry more pclk latency than the views from its tree, and the top's pclk
registers are balanced to it, so pclk1 now misses 600 ps. Run 18 is not
routed in this pass; run 17's route was already under way on run 17's tree.

The global-route stage now repairs setup and then hold on the global
route's wires and routes the changed nets again (``flow/grt.tcl``; first
run as a trial on run 18, 44 minutes at 3 threads, ``build/hbmc18/grt_repair.log``):
206 buffers and 1,570 resized cells (1,230 of them threshold-voltage swaps)
took fclk setup from -113.6 to -62.8 ps; hold went from -91.6 to -56.2 ps,
though the hold repair itself added one buffer and stopped with RSZ-0064.
Run 18's repaired global route (``build/hbmc18/5_1_grt.odb``) is the start
for the top's next detailed route.

Detailed route of run 17
------------------------

Run 17's global route (``build/hbmc17/5_1_grt.odb``, the tree of
``4_cts.odb`` without repair at global route) was routed in detail at 12
threads with ``DROUTE_END_ITER=8`` (``build/logs/top17r.sh``), after the
routed partition's obstructions were added to the partition's master
(``flow/droute.tcl``). It ended without a violation:

.. list-table::
   :header-rows: 1

   * - router pass
     - time
     - violations at its end
   * - 0
     - 50 min
     - 54,751
   * - 1
     - 62 min
     - 14,678
   * - 2
     - 50 min
     - 12,422
   * - 3
     - 31 min
     - 782
   * - 4
     - 10 min
     - 64
   * - 5
     - 4 min
     - 16
   * - 6
     - 2 min
     - 10
   * - 7
     - 2 min
     - 10
   * - 8
     - 8 min
     - 0

In all 3 h 45 min wall time, 23.8 GB peak, 999,526 um of wire (M2 203,186,
M3 299,245, M4 274,332, M5 94,950, M6 124,037, M7 3,773 um) and 1,504,719
vias; 114,200 filler and decoupling cells followed. Run 12's first pass had
left 80,697 violations in 57 minutes.

Extracted at SS and FF before the ECO (``flow/eco_vt.tcl``): fclk setup
-182.9 ps over 2,056 endpoints, hold -107.3 ps over 656; every pclk and rclk
meets setup, pclk7 misses hold by 1.9 ps on two endpoints. The setup loss
from global route (-112.6 ps) is on the slices' grant-context registers
(``g_slice[3].u_slice.grant_context[47]_reg/D`` first). The repair resized 3,222
cells, 3,206 by threshold voltage and 16 up in size (its vt_swap sequence
still sized a few), and listed 3,213 changed cells; ``flow/eco_apply.tcl``
made 3,199 of them in place and now leaves out the 14 that would change a
cell's size and so need new wires (it stopped on the first of them before).
After the ECO: fclk setup -109.6 ps over 953 endpoints, hold -111.1 ps over
663 endpoints.

Final database, views and sign-off of run 17
--------------------------------------------

``flow/final.tcl`` wrote the final database, netlist, DEF and SPEF (3.5
minutes) and ``flow/gds.py`` the GDS with the partition's run-8 GDS merged
(0 errors, the SRAMs' cells left empty as the kit has only their abstract);
``flow/handoff.tcl`` wrote the top's views, one corner a session (9
minutes). Extracted at SS: fclk setup -109.6 ps, hold -111.1 ps.

Own checks on the routed netlists (logs in ``build/logs``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush, every chain of the top and its eight partitions
     - 65 of 65 chains pass (``chk17_flush.txt``)
   * - four-state reset check
     - passes: 58 control and constant outputs known after reset, 115 of
       204 data outputs with unknown bits while their valid is 0
       (``chk17_xcheck.txt``)
   * - scan enable of every scan flop (proof of the shift-mode false paths)
     - passes: 14,229 scan flops take SE from scan_en through at most 36
       buffers (``chk17_scan_enable.txt``)
   * - flat timing, both routed netlists with each level's SPEF, func at SS
     - 235,211 cells at the top and 112,368 in each partition linked, every
       net annotated; fclk setup -109.6 ps over 942 endpoints and hold
       -111.1 ps over 70, as in the top's own timing; every pclk meets setup
       (+0.1 ps) and hold (+8.7 ps), rclk both; the worst path across a
       partition's boundary has +11.6 ps of setup slack
       (``build/checks/flat/signoff_func_SS.log``). Func at TT: fclk setup
       +63.1 ps, hold -100.6 ps over 242 endpoints, each partition's pclk
       hold -5.9 ps on two endpoints (the partition's own TT scan hops),
       rclk met (``signoff_func_TT.log``). Func at FF: fclk setup +126.4
       ps, hold -110.0 ps over 678 endpoints, each partition's pclk hold
       -17.2 ps (18 to 25 endpoints, its own FF scan hops), rclk met
       (``signoff_func_FF.log``). Shift mode: see below.
   * - layout figures on ``6_final.odb``
     - utilization 60.0% (53%) and fclk insertion 147 / 574 / 735 ps miss;
       SLVT 5.02% after the ECO, hold and delay cells 6.98%, pclk insertion
       at most 579 ps pass (``fig_top17f.txt``)

The first whole sign-off run of the top (``signoff run signoff/hbmc.toml
-j 6``, ``build/signoff/top_run17``) passed lock, design, placement,
equivalence, crossings, coverage, LVS as far as the kit allows (the
partitions traced to their pins), bench, parasitics, power, corners, RTL,
gate-level simulation (24 of 24) and routing (no marker, no open or short).
It failed:

- structure: the top bit of each ``req<i>_alloc_seq`` is tied to 0, since a
  port stage holds two requests, and the ``[[allow]]`` entry named
  ``cmd<c>_col_ap`` instead, which is constant inside the partitions and
  not at the top. The configuration now lists the first and not the
  second.
- grid: the top had neither supply pins nor feed points. It is a block, fed
  by chip integration through bumps over its M9 straps; the configuration
  now includes ``signoff/hbmc.power.toml``, written by
  ``scripts/power_sources.py`` from the routed DEF: sites on a 25 um grid,
  alternating between VDD and VSS, each moved to the nearest M9 strap of its
  rail (99 points a rail). Structure and grid then pass, and the IR drop is
  7.37% on VDD and 6.10% on VSS against 2.0%, worst at slice 7's SRAM
  (``build/signoff/top_run17_fix``).
- macros: the partition's master in the top's database keeps the clock
  tree view's obstructions beside those added from the routed view.
- electrical: slew at the eleven test clock muxes (0.905 ns at SS, the gate
  of sclk drives them without a buffer) and on scan_en's SE pins (up to
  0.384 ns).
- slack: fclk setup -109.6 ps over 1,042 endpoints; hold -111.1 ps at SS,
  -100.7 ps at TT, -103.5 ps at FF.
- clocks: fclk port skew 116.9 ps at SS against 47.2 ps on 81 of 1,825
  port registers, and clock slew up to 321.4 ps at TT against 60 ps on 138
  clock pins. The worst of both, and the worst hold path (slice 6's slot
  36), sit on one leaf, ``clkbuf_leaf_179_fclk_root_regs`` (BUFx8), which
  drives the clock pins of the SRAMs of slices 6 and 7 beside its 21
  registers: run 17 hung each SRAM clock pin on a register's leaf, which
  run 18's SRAM clock buffers replace.

Size and the constrained check (the tied ``cmd<c>_col_ap`` outputs) stand
open on their pending rows, as do levels (the partition's run 8 is OPEN) and
goals (line rate). The DRC passed: the deck ran on 274 of the die's 1,368
windows in 76 minutes at 6 cores and judged no marker outside the 21 rules
that stock blocks break too (195,935 markers there). Mutants pass (28 of
30, 18 of 20 in control, the four survivors of the README). The record
check errs, since ``runs/signoff.csv`` is written only by a passing whole
run. The verdict: ``SIGNOFF FAIL``, 18 checks passed; failed structure,
macros, grid, ir, slack, clocks, electrical and record; open size,
constrained, levels and goals. Structure and grid pass with the configuration
as it now stands, and every other failure has its row in
``signoff/pending``, so the next whole run of this layout is expected to
read ``SIGNOFF OPEN``; that run was not made.

Flat timing of run 17 in shift mode
-----------------------------------

The first flat runs in shift mode (``scripts/flat_timing.sh`` with
``MODES=shift``, both routed netlists and their SPEF, 2 threads, about 22
minutes and 10 GB each) read hold -205.9 ps at SS over 1,086 endpoints,
-183.9 ps at TT and -172.6 ps at FF, against -111.1 ps over 56 endpoints in
the sign-off's own shift timing of the top. The script now writes the worst
paths of each clock (``worst_setup.rpt``, ``worst_hold.rpt``), and the worst
hold path went from a partition's rclk register into the first stage of a
pclk synchronizer, a D pin, which the partition's shift constraints release.
They release the D pins of ``$scan_flops``, a list that the partition's SDC
builds from its own cells with the pattern ``*``; the script placed the
exception on each partition but evaluated it with the top's list of the same
name, so no D pin inside a partition was released. The script now places
such cell lists on each instance as well (``u_chan0/*``) and stops if one
can't be placed. With that, shift mode at SS: setup met (+1,198.4 ps), hold
-111.1 ps over 57 endpoints, the same scan hop in slice 6 as in the top's
own timing (``busy_reg`` of slot 36 to ``release_found_index[2]_reg/SI``);
every path across a partition's boundary meets hold by at least 68.8 ps.
At TT hold is -100.6 ps over 214 endpoints and at FF -97.4 ps over 662,
setup met at both (``signoff_shift_TT.log``, ``signoff_shift_FF.log``).
Func mode does not use the partition's cell lists, so its three runs stand
as above.

The script also judges the skew per domain across the levels now, measured
as the partition's own figure is (``scripts/layout_figures.tcl``): the
spread of clock arrival over every register of the domain, here over both
netlists. Func mode on run 17 (``signoff_func_SS.log``, ``_TT``, ``_FF``,
the same runs' slack as above):

.. list-table::
   :header-rows: 1

   * - domain
     - SS
     - TT
     - FF
   * - fclk
     - 233 ps
     - 200 ps
     - 183 ps
   * - pclk0 to pclk7
     - 69 to 82 ps
     - 64 to 83 ps
     - 69 to 82 ps
   * - rclk
     - 93 ps
     - 72 ps
     - 61 ps

The specification allows 100 ps, so fclk misses: the latest fclk pins are
the SRAMs' (748 ps at SS) on run 17's leaf buffers, the earliest the
partitions' registers (515 ps), and the top's own registers spread from
528 ps. The script lists, for reading only, the largest
difference between the two ends of one path from ``report_clock_skew``
(fclk 284 ps at SS, at an SRAM's write clock); those ends include clock
gates, whose clock pins come before their registers' by design, so that
figure is not judged.

Whole sign-off of run 17 with the fixed configuration
-----------------------------------------------------

``signoff run signoff/hbmc.toml -j 6`` (``build/signoff/top_run17b``, 93
minutes; a first attempt beside four flat timing runs of about 10 GB each
was stopped by the kernel for want of memory after six minutes) reads
``SIGNOFF OPEN``: 20 checks passed, among them structure and grid (as in
the fix run), DRC (0 markers outside the stock classes), LVS as far as the
kit allows, routing, power (152.4 mW, 116.0 mW of it in the partitions and
SRAMs), gate-level simulation 24 of 24, equivalence, crossings, bench,
coverage (99.7% lines, 98.8% branches) and mutants (93.3%, 90.0% in
control). Open on their pending rows: size, macros, ir (7.37% / 6.10%),
slack (fclk -109.6 ps setup at SS; hold -111.1, -100.7 and -103.5 ps at
SS, TT and FF in func mode, -108.8 ps at FF in shift mode), clocks (fclk port skew 116.9 ps, clock slew
321.4 ps), electrical (the test clock muxes and scan_en), constrained (the
tied ``cmd<c>_col_ap``), levels (the partition's run 8 is OPEN), goals
(line rate 85.1%) and record.

Power grid, tried on run 17's routed database
---------------------------------------------

The IR drop of run 17 (7.37% on VDD) was read from the sign-off's own
files (``ir/VDD.voltage.csv`` and ``VDD.current.csv`` of
``build/signoff/top_run17_fix``): the mean drop of the band's cells was
17 to 34 mV against 5 to 9 mV between the partitions, and of the 4.6 mW
lost in the grid's metal, 2.6 mW was on M8 and M9, where each bump's
current, up to 4.7 mA, spread from one point through straps 1.6 um wide
every 21.6 um. The top's signals stop at M7, so M8 and M9 can take the
layers' widest wires (2 um, the technology LEF's ``MAXWIDTH``) every 6 um.
To judge that before a new route, the supply wires of run 17's final
database were removed and the grid built again with the changed
definition (``build/ir_trial``, signal wires untouched); the feed points
were written again from its DEF and the sign-off run on it with ``--only
grid,ir``:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst place
   * - run 17 as routed: M8 and M9 1.6 um every 21.6 um
     - 7.37%
     - 6.10%
     - slice 7's SRAM (558.0, 16.1) um
   * - M8 and M9 2 um every 6 um
     - 2.82%
     - 2.94%
     - slice 7's SRAM; no cell away from an SRAM over 7 mV (1%)
   * - and M5 straps every 1.08 um over each SRAM, joined to M6
     - 1.88%
     - 1.96%
     - a clock buffer in the band (VDD), slice 7's SRAM (VSS)

The second step followed from the first: the eight bins of the die that
hold an SRAM were the eight worst (13 to 20 mV), and an SRAM's M4 supply
rails met the core's M5 straps, every 5.4 um, only once or twice across its
8.4 um. Both changes are in ``flow/pdn.tcl`` from run 19 on. The margin is
small (13.7 mV against 14 mV on VSS); the regridded database was only
judged for IR drop, since the new SRAM straps cross the signal wires that
run 17 routed over the SRAMs on M5.

Run 19: the routed partition's views, the new grid and sclk
-----------------------------------------------------------

Run 19 starts from run 17's synthesis and floorplan script on the routed
partition's views (``CHAN_VIEWS=build/hbmc_chan/views``, so the
partition's master holds only the routed obstructions), with the new power
grid, and with sclk freed from its case analysis during repair: the one
gate of sclk that synthesis shares among the eleven test clock muxes now
drives four of them and two buffers that drive the other seven (run 17:
all eleven, 120 fF). Placement: fclk -47.8 ps (run 17: -37.9 ps), 105,803
cells (14 minutes at 4 threads). After the tree: fclk -58.7 ps setup over
917 endpoints and -12.9 ps hold over 2 (run 18 on run 17's placement:
-58.4 ps and -38.6 ps over 450), pclk and rclk met (46 minutes).

The global route of run 19 failed. Its first pass had no overflow but 40.8%
of the tracks in use and 1,443,265 um of wire (run 18: 33.7%, 1,214,122
um), fclk -158.1 ps setup before repair (run 18: -113.6 ps); repair brought
setup to -73.7 ps on its own estimate and found a hold miss it could not
repair at slice 3's SRAM read enable (-67.9 ps), and the incremental route
of the repaired nets ended with congestion (``GRT-0116``), so no database
was written. The cause lies in the placement: run 19's cells reached a
half-perimeter wire length of 871,170 um against run 17's 725,404 um. The
two global placements ran alike (the same routability and timing-driven
steps, 656,773 against 658,374 um at iteration 820), until, after the last
timing-driven step, run 19's wire length grew by 8.5% within 20 iterations
and kept growing, while run 17's stayed near 717,000 um. The inputs that
differ at that stage are the partition's timing views (routed, against the
clock tree's) and the supply straps. The changed straps lie on M8 and M9,
above the layers that the placer's congestion estimate counts, apart from
the M5 straps over the eight SRAMs (about 1,900 um2 of the die), so the
timing views, through the net weights of the last timing-driven step, are
the likely cause; that was not tested. The new grid and the sclk repair
were judged in the trials above and in run 19's placement; the next top run
needs a placement that keeps run 17's wire length.

To test that, run 19's scripts placed the top once more on the partition's
views from its clock tree (``build/hbmc19a``, the trial's floorplan, power
grid and placement only, 4 threads): wire length 769,614 um after
placement and fclk -22.2 ps (run 19: 871,170 um and -47.8 ps; run 17:
725,404 um and -37.9 ps). So the routed partition's timing views, not the
grid or the sclk repair, sent run 19's placement astray. They differ from
the clock tree's by up to 60 ps at a pin: the partition's pclk insertion
grew from 282 to 342 ps, and output delays moved by -61 to +60 ps. The
routed views are the right ones to time against, and the master's
obstructions cannot be changed after the floorplan reads the LEF (a box
removed from it stays), so the next top run keeps the routed views and
must find why the placer's last timing-driven step lengthens the wires on
them.

Run 19a was taken on through the tree and global route as a reading (the
clock-tree views leave the master's obstructions short of the routed
partition's, so it is no candidate for a route). After the tree: fclk
-55.2 ps setup over 1,211 endpoints, -0.7 ps hold. Global route: no
overflow, 36.1% of the tracks, 1,289,690 um; fclk -137.1 ps setup and
-50.5 ps hold before repair, -147.6 ps and -50.6 ps after it (26 minutes).
The worst path after repair runs from the fclk reset synchronizer through a
NOR2x1 that drives a long net (225 ps) and two HB4 hold cells (162 and 108
ps) into a port stage's ``input_host`` register: the tree stage's hold
repair put delay cells on a path that the global route's wires then made
critical. Hold cells placed at the tree stage on estimated wires are a
cause to read in the next run, beside the placement's wire length.

Run 20: the present RTL, the fixed outline and the fclk trunk
-------------------------------------------------------------

Run 20 synthesizes the present RTL (the crossbar's arbitration state loaded
from registered copies at the centre, the registered release port, no
auto-precharge pin) to 104,699 cells (100,167 at the freeze), in the outline
of the freeze, 568.620 x 239.220 um. The floorplan no longer sizes the band
from the synthesized area (it asked for 51.84 um): the band takes what the
partitions' row leaves, 49.68 um. It is placed on partition run 9's views
from the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 19a
     - run 20
   * - cells placed
     - 105,724
     - 105,883
     - 110,891
   * - utilization at placement, beside the partitions
     - not measured
     - not measured
     - 54.7%
   * - placed wire (HPWL after legalization)
     - 725,404 um
     - 769,614 um
     - 699,692 um
   * - placed fclk WNS / TNS at SS
     - -37.9 / -10,668.0 ps
     - -22.2 / -4,284.0 ps
     - -28.8 / -4,768.8 ps

The placement kept its wire length on these views (run 19 had lost 20% on
the routed views of run 8). The worst placed paths are the slices' release
search (``release_data_slot`` to ``release_found_index``, -28.8 ps, local to
a slice) and channel 0's ``credit_held`` to port 7's ``same_chan`` register
(-28.8 ps). The second shows that the RTL change alone does not keep the
crossbar's state at the centre. ``scripts/xbar_positions.tcl`` gives the
placed mean x of the crossbar's registers of each channel (the centre of
the die is at 284.3 um):

.. list-table::
   :header-rows: 1

   * - channel
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - run 17, mean x (um)
     - 84.4
     - 137.0
     - 196.4
     - 206.9
     - 345.1
     - 362.9
     - 386.5
     - 482.8
   * - run 20, mean x (um)
     - 75.6
     - 178.3
     - 198.4
     - 217.8
     - 339.4
     - 388.9
     - 397.0
     - 470.3

The copies at the centre and the state behind them form chains of two-pin
nets from the slice to the arbiter, and the placer spreads such a chain
along its length, so ``credit_return_centre`` of channel 0 stands 252.8 um
from the centre. The registers that the arbitration reads must therefore be
held at the centre by the floorplan (a fence for the crossbar's state and
its copies), which the next top run takes up. Runs 14 and 15 had tried a
region for the whole crossbar, which the placer ignored, and then fixed its
flops after a first pass, which made fclk worse. The registers of the
present RTL that must stand at the centre are only those of the copies and
the state, not the grant registers, which go with the slices.

Run 20's tree is the first with the fclk trunk. Measured by
``scripts/trunk_figures.tcl`` on ``4_cts_tree.odb`` (SS, placement
parasitics, before repair), beside run 19a's stock tree measured the same
way:

.. list-table::
   :header-rows: 1

   * - figure
     - run 19a, stock tree
     - run 20, trunk
   * - fclk across both levels, earliest to latest
     - 497.2 to 647.0 ps (149.8 ps)
     - 471.3 to 515.8 ps (44.5 ps)
   * - fclk at the top's 12,313 registers
     - 532.4 to 647.0 ps
     - 473.5 to 509.4 ps
   * - partition fclk pins
     - 348.9 to 386.9 ps
     - 314.6 to 327.8 ps
   * - port registers, spread
     - 114.5 ps
     - 21.9 ps (at most 47.2)
   * - pclk0 to pclk7 across both levels, spread
     - 64.5 to 80.2 ps
     - 75.4 to 87.3 ps, the latest 587.6 ps (pclk1)
   * - rclk across both levels, spread
     - 81.8 ps
     - 83.3 ps
   * - worst clock-pin slew at SS
     - 73.4 ps
     - 67.8 ps at slice 0's SRAM ``rclk``, 51 of 12,935 pins over 60 ps

The scan chains were stitched again along the leaves, 11,137 hops between
leaves to 1,894. Before its repair, the tree stage reads fclk setup
-86.0 ps over 2,406 endpoints, the worst at port 7's ``same_chan`` register
behind channel 0's credit state.

After the tree stage's repair (setup margin 40 ps, hold margin 5 ps at SS,
TT and FF, 1,727 hold cells in functional mode and 8 more in shift mode)
run 20 reads fclk -8.3 ps setup over 8 endpoints and hold met at every
corner, with pclk and rclk met (run 17: -17.7 and -79.5 ps; run 19a:
-55.2 and -0.7 ps). Utilization after the tree is 58.1% beside the
partitions (54.7% at placement). The worst clock-pin slew is the rclk pin of
the partitions (219.3 ps at SS at ``u_chan0/rclk``, 14 pins over 60 ps),
which the tree stage leaves to a long ring wire; that is the next clock item.

The global route has no overflow (M2 46%, M3 40%, M4 37%, 1,146,671 um; run
19: 1,443,265 um) and reads, before its repair, fclk -79.8 ps setup over
1,152 endpoints and -7.5 ps hold over 10, pclk1 -3.9 ps hold (run 17:
-112.6 and -126.2 ps; run 19a: -137.1 and -50.5 ps).

The global route's repair (setup margin 40 ps, hold margin 5 ps, 44 minutes
at 8 threads for the stage) and the incremental route of the changed nets
leave fclk at -18.2 ps setup over 362 endpoints and hold met at SS, TT and
FF (+3.8 ps), with pclk and rclk met (run 18: -62.8 and -56.2 ps; run 19a:
-147.6 and -50.6 ps). The worst path still starts at the crossbar's credit
state of the far channel (``u_xbar.g_chan[7].credit_held[2]`` to slice 7's
``grant_context``), the loop that a fence at the centre is to shorten. Run
20 was not routed in detail.


.. image:: ../doc/hbmc_run20_units.png

.. image:: ../doc/hbmc_run20_congestion.png

.. image:: ../doc/hbmc_run20_clock.png

The pictures are run 20 at global route after its repair, drawn by
``make pictures``: the band's cells by unit with the ten worst setup paths
(nine of them start at channel 7's ``credit_held`` register, placed over
slice 7 at the east end of the band), the global router's usage of each
routing cell, and the clock tree's cells coloured by their arrival at SS.

Run 21: crossbar state at the centre, routed partition views
-------------------------------------------------------------

Run 21 places the same RTL as run 20 on partition run 9's routed views
(``build/hbmc_chan/views``) and holds the crossbar's arbitration state at
the centre during global placement (``flow/xbar_centre.tcl``). The 504
registers that the arbitration reads (credit, slot list and count,
round-robin mask, open and replay state, and the centre copies) are set down
before global placement in one 6 um column per channel at the centre of the
band, held as fixed cells while it runs and freed for the repairs. Runs 14
and 15 had held the whole crossbar (1,982 flops, grant registers included),
first as a region the placer ignored and then after a first pass. Here the
grant registers are free and go with their slices. Stages ran at 8 threads
up to the tree and at 14 from the global route on.

``scripts/xbar_positions.tcl`` on the placement, against run 20:

.. list-table::
   :header-rows: 1

   * - channel
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - run 20, mean x (um)
     - 75.6
     - 178.3
     - 198.4
     - 217.8
     - 339.4
     - 388.9
     - 397.0
     - 470.3
   * - run 21, mean x (um)
     - 255.3
     - 262.6
     - 270.7
     - 276.4
     - 290.3
     - 297.5
     - 304.5
     - 308.7

Placed on the routed partition's views, run 21 ends global placement with
719,780 um of HPWL after legalization, 2.9% over run 20 on the tree views
(699,692 um). Run 19 on the routed views had come out 20% longer than run
19a on the tree views. That was not traced to the nets that the
timing-driven step weighted, and it did not recur here.

The centre is at 284.3 um. The registers farthest out are now the grant
registers, up to 226 um from the centre, as intended. Placement took 6
minutes (run 20: 15) and reads fclk -4.0 ps over 24 endpoints with ideal
clocks (run 20: -28.8 ps over 466). The worst path no longer crosses the
band. It runs from channel 4's ``credit_held`` through the arbiter and
port 4's candidate select into ``cand_host[387]``, all at the centre, with
22 cells of logic.

The tree stage gave the partitions' long rclk pins chains of buffers
(``u_chan0``, ``u_chan3`` and ``u_chan7``, 83 to 135 um from their driver, 8
buffers). Its setup repair starts from -83.3 ps over 2,555 endpoints,
counted against its 40 ps margin, the worst at a clock gate's enable, and
ends at fclk -5.6 ps setup over 7 endpoints (run 20:
-8.3 ps), with hold met at SS, TT and FF, 1,881 hold cells in functional mode
and 7 in shift mode. The 7 setup misses are request inputs that carry three
hold cells each (``req2_addr[32]`` to port 2's ``input_addr``), since the
capture register sees its clock with the early derate while the input
delay counts from the mean arrival. ``scripts/trunk_figures.tcl`` on the
repaired tree (SS, placement parasitics): fclk at the top's 12,313
registers 472.6 to 501.0 ps and across both levels 471.9 to 515.6 ps (43.8
ps), port registers within 20.8 ps, the SRAM clock pins 493.4 to 511.2 ps,
pclk across both levels 86.4 to 110.6 ps of
spread (pclk4 the widest), rclk across both levels 129.0 ps. The pclk pins
of partitions 0 to 3 still hung on their slices' register leaves up to 66
um away, with 116 to 126 ps of clock slew at TT (12 clock pins over 60 ps at
SS, 4 at TT).

The tree stage's log was overwritten when the global-route stage was first
started with a changed input of the tree stage; its figures above were
read from it before that, and are kept in ``build/logs/s12/cts21_lines.txt``.
The stage was not run again, since its inputs were put back unchanged.

The global-route stage now first gives each partition clock pin that hangs
on a net with other loads more than 40 um away a BUFx8 of its own
(``flow/clock_pins.tcl``, seven pins). Its first attempt routed without
overflow (1,185,554 um), read fclk -75.1 ps setup over 1,101 endpoints and
-6.8 ps hold before the repair, and repaired setup (150 buffers, 1,146
resized cells, 858 of them by threshold voltage) and hold (39 buffers).
The incremental route of the changed nets then stopped with GRT-0116
(congestion), and the stage wrote no database. The stage now routes every
net again after the repair.

The second attempt (14 threads, 85 minutes for the stage) repeated the first
one up to the repair and then routed every net again, without overflow
(1,190,452 um; M2 47%, M3 41%, M4 38%). After it, fclk reads -56.4 ps setup
over 485 endpoints, and hold is met at SS, TT and FF, with every pclk and
rclk met. The worst clock-pin slew is 72.3 ps at SS (``u_chan3/pclk``, 9
pins over 60 ps at SS).

The repair had brought setup to within 1.3 ps of the margin's target on the
first route's wires, and the new route lost about 57 ps on a family of
clock-gate enables in the slices. The worst path starts at slice 6's
``pclk_reset_n_sync`` register (x = 462 um), crosses to an OR3 at x = 237 um,
and comes back to the enable of slot 54's clock gate (x = 497 um). The OR3
is the slice's ``closed`` term (``chan_reset | drain_active |
fclk_draining``), and it stands beside slice 6's own ``drain_active``
register, which the placer put at x = 223 um, 200 um from its slice, so the
slice's reset crosses the band twice in one cycle. A
clock gate sees its clock about 150 ps before its registers and needs 68 ps
of setup, so such an enable has about 700 ps. The request inputs that carry
three hold cells each (``req2_addr[32]``) are the other family, -21 ps on
placement parasitics. The input delay counts from a reference register's
early clock and the capture register takes its late clock, so every input
loses about 10% of the clock latency to the derates (41 ps at FF). The
hold repair left three HB4 cells on ``req2_addr[32]`` (330 ps at SS), where
the ``req2_valid`` input, which passes only the last of them, has 41.1 ps
of hold slack at FF in a session with FF alone, so at least one of the
three is not needed.

Run 21's global route was routed in detail as it stands (12 threads), to
measure the routed clocks, slew, hold and IR drop on the present RTL.

Placement trial 22p holds, besides the crossbar's state, the far ends of the
slices' updates and each slice's drain state under their own partition
(``chan_open``, ``credit_return_slice``, ``slot_push`` and its id,
``replay_req``, ``replay_cancel``, ``chan_reset_last``, ``drain_active``,
``drain_count`` and ``fclk_draining``, 240 registers), from run 21's
floorplan at 3 threads. It places fclk at -1.6 ps over 4 endpoints (run 21:
-4.0 ps over 24), and none of those registers stands more than 40 um
outside its slice (run 21: 16 to 20 of them per slice, slice 6's
``drain_active`` 200 um away). Run 22 builds the same change through the
flow's stages at 12 threads.

Run 21's detailed route (12 threads, beside CI and beside a tree of the
trial at 3 threads, which was stopped with it) had reached 90% of its first pass after 41 minutes, with 46,536
violations, when it was stopped, so that run 22 could take its cores
through the tree and global route with the slice ends held.

Run 22
------

Run 22 is run 21 with the slice ends and drain state held at their slices
during placement, built through the flow's stages at 12 threads on the same
floorplan. Placement (347 s) reads fclk -1.6 ps over 4 endpoints, as trial
22p did at 3 threads. The tree stage (3,259 s) starts its setup repair from
-124.4 ps over 2,024 endpoints against its 40 ps margin (run 21: -123.3 ps
over 2,555) and ends at fclk -2.8 ps setup over 4 endpoints (run 21: -5.6
ps over 7), with hold met at SS, TT and FF, 1,746 hold cells in functional
mode and 14 in shift mode. The four misses are request inputs behind hold
cells (``req2_addr[36]`` the worst), as in run 21. The partitions' rclk pins of ``u_chan0``,
``u_chan3`` and ``u_chan7`` got their chains (8 buffers), and the worst
clock-pin slew is again a partition's pclk pin (139.6 ps at SS at
``u_chan0/pclk``), which the global-route stage takes off its leaf.

Its global route (12 threads) reads, before the repair, fclk -133.1 ps
setup over 933 endpoints and -9.0 ps hold over 48 (run 21: -75.1 and
-6.8 ps), pclk3 -8.9 ps hold, and 73.9 ps of clock-pin slew at SS at
``u_chan2/pclk``. Its setup repair (about 80 minutes, 57 buffers, 875
resized cells) ends at -88.6 ps against its 40 ps margin, so about -48.6 ps
on the first route's wires, the worst at port 3's ``same_chan`` register,
and its hold repair adds 159 buffers and meets hold. The route of the
repaired nets was running at the end of this record, and which paths the
held slice ends lengthened is not yet read.
