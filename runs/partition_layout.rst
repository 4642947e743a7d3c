Partition layout, first full pass (run 7)
=========================================

Run 7 takes ``hbmc_chan`` from the RTL with the registered splitter and the
new refresh order through scan stitching, clock trees, global and detailed
routing. It is the first run past placement and the baseline for closure.

Clock trees
-----------

The tree builder's stock settings, with LVT buffers and clock wires
estimated on M5, gave these arrivals at the registers at SS on the placed
database (placement parasitics, no derates):

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - arrival (ps)
     - spread (ps)
   * - fclk
     - 1,162
     - 192 to 216
     - 24
   * - pclk
     - 5,578
     - 309 to 342
     - 33
   * - rclk
     - 104
     - 153 to 173
     - 20

Clock gates and plain registers reach the same depth, and ``-balance_levels``
changed nothing (same arrivals and the same 4,484 hold buffers), so it is not
used. The timer's own skew report reads 126, 175 and 241 ps for fclk, pclk and
rclk, because it adds the 5% OCV derates and, on rclk, its 150 ps
uncertainty. Hold repair at SS and FF put in 4,484 hold buffers, most of them
on the scan paths from one flop's output to the next flop's scan input.

Setup repair at the tree keeps a 40 ps margin, because the first global
route of the partition lost up to 70 ps against the placement estimate.
Repair after global routing took over twenty minutes a pass and was dropped
from that stage; the ECO stage repairs on the extracted layout instead.

Global and detailed route
-------------------------

Global routing needed no extra iterations and left no overflow. M2 and M3
carry most of the wire (55 and 58% of their tracks), M6 almost none (4%).

::

    grt: fclk   setup WNS      0.0 ps  TNS        0.0 ps  failing endpoints 0
    grt: pclk   setup WNS    -52.4 ps  TNS    -3309.1 ps  failing endpoints 178
    grt: rclk   setup WNS      0.0 ps  TNS        0.0 ps  failing endpoints 0

The failing pclk paths start at the splitter's new register ``enq_bank`` and
end at the bank-state hit flags, through about 1.1 ns of logic. At global
route the launching register is clocked 68 ps after the capturing one
(OCV included), which is the whole miss.

The detailed router (8 threads, seed 42) left 28,269 violations after its
first pass, then 6,256, 5,392, 553, 155, 32, 14 for four passes, 1 and 0.
It took 2 h 32 min with 19.5 GB at its peak, about a quarter of it in the
first pass. Fill took the 52,158 empty gaps, after a first try stopped on
``DPL-0050`` (no filler for the LVT rows); fillers of all three flavours are
now given.

Extracted timing and the ECO
----------------------------

The extracted layout (the kit's RC rules, one corner) at SS, and hold at SS
and FF:

::

    final: fclk   setup WNS      0.0 ps  TNS        0.0 ps  failing endpoints 0
    final: pclk   setup WNS    -95.4 ps  TNS    -7894.8 ps  failing endpoints 268
    final: rclk   setup WNS      0.0 ps  TNS        0.0 ps  failing endpoints 0
    worst slack min 25.0

The routed wires cost a further 43 ps on the same pclk paths against the
global route. The ECO stage stopped in its first setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'cmd_row_addr\[18\]_reg/QN' and net '_01875_' at grid (45885, 124545):
    found route to 1 pins, expected 2

The repair estimates a changed net from the global routes, and the routed
database carries none. The final database of this run is therefore the
filled route without an ECO (``FINAL_SOURCE=build/hbmc_chan/5_3_fill.odb``).
The ECO needs the global-route guides loaded before its incremental route.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - clock tree
     - routed
   * - cells (taps and fill aside)
     -
     - 50,720
     -
   * - utilization
     - 58%
     - 62.6%
     - 62.7%
   * - fclk / pclk insertion, mean (max)
     - 600 ps
     - 206 (212) / 346 (367) ps
     - 197 (209) / 365 (438) ps
   * - skew fclk / pclk / rclk
     - 80 ps
     - 24 / 41 / 20 ps
     - 112 / 133 / 99 ps
   * - hold and delay cells
     - under 8% of cell area
     - 6.41%, of which scan shift 6.26%, level boundary 0.13%
     - 6.37%, of which scan shift 6.05%, level boundary 0.15%
   * - SLVT share
     - 35%
     - 0.26%
     - 0.78%
   * - setup WNS at SS, pclk
     - 0
     - met with 40 ps margin (placement wires)
     - -95.4 ps, 268 endpoints
   * - hold WNS, SS and FF
     - 0
     - met
     - met (+25.0 ps)
   * - routing violations
     - 0
     -
     - 0

Both columns are from ``scripts/layout_figures.tcl`` with placement
parasitics, on the tree's database and on the final one. The routed
database carries an earlier tree than the column beside it: it was built
with ``-no_insertion_delay``, which a trial at the top had set, before the
option was dropped again. The tree builder then ignores the insertion of the
clock gates, which it treats like macros, and the gated branches come out
late: 112, 133 and 99 ps of skew against 24, 41 and 20 ps without the
option. The next run of the partition takes the tree without it.
The reset check passes on the synthesized netlist, and the scan flush passes
all six chains (1,160, four of 1,394 and 102 flops) on the tree's netlist.

Whole sign-off
--------------

``signoff run signoff/hbmc_chan.toml`` on run 7 (about 19 minutes) ended::

    SIGNOFF FAIL hbmc_chan (not signed off): 18 passed; failed: gatesim,
    equiv, rtl, structure, crossings, slack, clocks, electrical, record;
    open: goals

It passed DRC (0 violations in 36 of 133 windows, besides 15,744 markers of
rules that stock blocks break too), LVS as far as the kit allows (metal and
vias traced to the cells' pins), routing, placement, grid, static IR drop
(0.43%, 2.98 mV, against 0.5%), power (7.24 mW on the workload), corners,
parasitics, the bench, coverage (99.3 and 97.5%) and mutants (96.7% and 95.0%
in control). The failures and their causes:

.. list-table::
   :header-rows: 1

   * - check
     - seen
     - cause
   * - slack
     - setup -95.4 ps at SS in func; hold -160 ps (SS) and -106 ps (FF) in
       shift; output hold -104 ps in shift
     - the pclk paths above; in shift every flop runs on sclk, so the D
       inputs of synchronizer stages and the ring outputs are timed as one
       domain
   * - clocks
     - port skew of the line inputs 103 ps (at most 47 ps), clock slew
       65.7 ps at TT on 16 pins (at most 60)
     - the tree built with ``-no_insertion_delay``
   * - electrical
     - slew 0.336 ns on 12 pins (at most 0.32); scan ports without buffers
     - the stitching joins the chain ends to the ports directly
   * - crossings
     - 1,744 crossings without a ``[[crossing]]`` entry
     - none listed yet
   * - equiv, rtl
     - scan outputs and register next states differ
     - the scan ports were not yet under ``[[inserted]]``
   * - structure
     - ``cmd_col_ap`` constant
     - now allowed, with its reason
   * - gatesim
     - a crossbar assertion fails from the random and all-ones starts
     - the assertion is qualified only by the synchronized reset (review
       table L9)
   * - record
     - no ``runs/signoff.csv``
     - no run has passed to record yet
   * - goals
     - ``bench_max_pick_order_late_cycles`` 190
     - finding L8, listed

The utilization miss comes from the hold buffers: 4,379 of them on the scan
paths add 447 um\ :sup:`2` to a core sized for 58% without them. The pclk
miss comes from the splitter register's fan-out into the bank-state hit
compare and the 30 to 40 ps spread of its launch and capture clocks. Both
call for RTL or floorplan changes before the RTL freeze, which is not yet
declared.
