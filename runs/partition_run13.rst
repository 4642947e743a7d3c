Partition run 13: the dual-clock FIFO's per-entry credit count
==============================================================

Run 13 lays the partition out again on a7a86d6, whose ``hbmc_async_fifo``
counts the entries between successive readings of the read pointer and
pulses ``wfreed`` once per cycle for each (see the FIFO reset bench's
record). The input queue's write side gains a Gray-to-binary conversion of
its synchronized read pointer, a copy of the last reading and a 6-bit count
of credits still to return. The flow is that of run 12.

``make views-hbmc_chan NUM_THREADS=12`` from synthesis
(``build/logs/s22/chan13.sh``), then ``signoff run signoff/hbmc_chan.toml
-j 6 --record`` (``build/signoff/chan_run13``), then the project's own
partition checks (``build/logs/s22/checks13.sh``, ``build/checks/run13``).
In its first half the machine also ran an 8-thread route trial and two
3-thread trials of the top, so its stage times are longer than run 12's;
at a fixed thread count the results do not depend on that load.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, placement
     - 63 s, 347 s
     - 52,409 cells, 7,063 um2, utilization 58.8% at placement
   * - tree
     - 714 s
     - every clock met setup and hold; 491 hold cells in functional mode,
       2 scan-input delay cells (worst scan input 18.5 ps under its 25 ps
       margin), 3 hold cells in shift mode; clock-pin slew 49.2 ps worst
   * - global route
     - 728 s
     - clock-pin slew 57.2 ps worst, 0 of 7,142 pins over 60 ps
   * - detailed route
     - 6,818 s
     - passes 0 to 4: 26,398, 5,384, 212, 14 and 0 violations
   * - ECO
     - 249 s
     - pclk setup -7.5 ps over 20 endpoints on the extraction before it;
       2 threshold-voltage swaps and 1 hold swap, every clock met after it
   * - final, views
     - 67 s, 102 s
     - worst setup +5.0 ps, worst hold +15.8 ps at SS on the final
       extraction

Sign-off: SIGNOFF PASS hbmc_chan, 27 passed (1,458 s of checks, run at
``-j 6``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 12
   * - setup, SS / TT / FF (functional)
     - +5.0 / +206.7 / +266.1 ps
     - +1.8 ps at SS
   * - hold, SS / TT / FF (both modes)
     - +15.8 / +9.8 / +3.2 ps
     - +2.1 ps at FF
   * - worst setup path at SS
     - ``cmd_col_bank[1]_reg`` to ``g_pc[0].u_sched.entry_ordered[11]_reg``
     -
   * - worst hold path at FF
     - ``g_pc[1].u_sched.bank_row[167]_reg`` to ``bank_row[162]_reg/SI``
       (scan hop)
     -
   * - cell area
     - 7,364.6 um2
     - 7,335.5 um2
   * - wire
     - 367,054 um
     - 360,887 um
   * - power
     - 7.74 mW
     - 7.68 mW
   * - IR drop, VDD / VSS
     - 0.18% / 0.20%
     - 0.20% / 0.27%
   * - clock slew at TT, slew at SS
     - 48.8 ps, 290.7 ps
     - 47.4 ps, 289 ps
   * - mutants, all / control
     - 29 of 30, 18 of 20; survivors 16, 91, 107
     - the same survivors

The project's own checks on run 13's routed netlist and database: reset X
check, scan flush, scan enable, layout figures and pin list pass, and the
layout figures fail on the tight insertion case as they must. Layout
figures: fclk insertion 204 / 211 / 219 ps (min / mean / max) and skew
14 ps, pclk 321 / 342 / 364 ps and 43 ps, rclk skew 21 ps, SLVT 2.55% of
cells, hold and delay cells 0.78% of cell area, utilization 61.8% in the
routed database and 58.8% at placement.

Run 13r: run 13 built again on a new machine
--------------------------------------------

The build folder was lost with the machine, so run 13 was built again from
an empty folder on the committed files (``make views-hbmc_chan
NUM_THREADS=12``, script ``build/logs/s24/chan.sh``), beside a 3-thread
trial of the top. The partition's stages are those of run 13. The flow
changes made since run 13 (the top's branches of ``flow/grt.tcl`` and
``flow/grt_layers.tcl``) do not touch the partition's path, and this run
confirms it.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, placement
     - 56 s, 165 s
     - 49,410 cells synthesized, 52,409 placed, 58.8% at placement
   * - tree, global route
     - 485 s, 622 s
     - every clock met after the tree
   * - detailed route
     - 6,218 s, 23.3 GB peak
     - 26,398, 5,384, 4,928, 212, 14 and 0 violations after passes 0 to 5,
       as in run 13 (passes of 18, 26, 24, 18, 9 and 7 minutes)
   * - ECO, final, views
     - 203 s, 66 s, 95 s
     - 2 threshold-voltage swaps made in place, every clock met after them

From an empty folder to the views took 7,924 s (2 h 12 min). The sign-off
(``signoff run signoff/hbmc_chan.toml -j 6 --record``, ``build/signoff/
chan_run13r``, 28 minutes) reads::

   figures: ... synth_cells=49410 ... cell_area_um2=7364.6 wire_length_um=3.6705e+05
   power_mw=7.7371 ... setup_slack_ns=0.005016 hold_slack_ns=0.003209 ...
   SIGNOFF PASS hbmc_chan: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

Every figure equals run 13's, and ``runs/signoff.csv`` is unchanged. The
project's own checks on the routed partition (``build/logs/s24/
checks13r.sh``, the partition's lines of ``scripts/checks.sh``) pass: reset X
check, scan flush, scan enable, layout figures and pin list, with the
reset check's and the layout figures' bad inputs failing as they must. The
layout figures are run 13's: fclk insertion 204 / 211 / 219 ps and skew
14 ps, pclk 321 / 342 / 364 ps and 43 ps, rclk skew 21 ps, SLVT 2.55%, hold
and delay cells 0.78%, utilization 58.8% at placement. The partition's
chain list gives 1,174 flops on the fclk chain, 1,465 on each of the four
pclk chains and 102 on the rclk chain.
