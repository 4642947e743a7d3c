Partition run 10: the repaired input queue
==========================================

Run 10 takes ``hbmc_chan`` through the committed flow again on the RTL with
the input queue's reset hand-over (``hbmc_async_fifo``, see the record of
the FIFO reset bench), and with ``line_open`` and ``line_idle`` held at 0
until the queue's write side is out of reset. The flow is run 9's, except
that the floorplan now holds the freeze outline: the hand-over's registers
raised the cell area after the scan swap to 6,851 um\ :sup:`2`, which at
58% would have sized a 67.176 x 187.920 um die, over the outline, and the
floorplan stopped. The core is clamped to 64.908 x 185.220 um inside the
outline's 67.068 x 187.380 um, 58.1% at the placed estimate.

It was built with ``make views-hbmc_chan NUM_THREADS=12``
(``build/logs/s20/chan10.sh``). Its first detailed route was stopped by the
kernel for want of memory after 38 minutes, when a CI run in a fresh clone
was started beside it (the route's peak was 22.3 GB); the route was started
again from its global-route database with nothing large beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - cells synthesized
     - 49,003
     - 49,412
   * - die
     - 67.068 x 186.840 um
     - 67.068 x 187.380 um
   * - cells placed, utilization at placement
     - 52,036, 58.6%
     - 52,222, 58.7%
   * - placed WNS at SS, fclk / pclk
     - 0 / -0.5 ps
     - 0 / -3.5 ps (7 endpoints)
   * - hold cells after the tree, functional / shift
     - 427 / 3
     - 431 / 1
   * - after the tree and at global route, every clock
     - met
     - met
   * - global route
     - 0 overflow
     - 0 overflow, 38.81% usage
   * - worst clock-pin slew at SS, global-route estimate
     - 63.6 ps
     - 60.0 ps (50.5 ps after the tree)
   * - global-route wire
     - 447,778 um
     - 456,387 um (M2 51%, M3 61%)

.. image:: ../doc/hbmc_chan_run10_units.png

.. image:: ../doc/hbmc_chan_run10_congestion.png

.. image:: ../doc/hbmc_chan_run10_clock.png

The pictures are run 10 at global route (``make pictures
LEVEL=hbmc_chan DB=build/hbmc_chan/5_1_grt.odb RUN="run 10"``, which drew
them only after its data step had ended, as it now must): the cells by unit
with the ten worst setup paths, the global router's usage of each routing
cell (median 69%, 5.1% of the cells over 90%, none over 100%), and the
clock tree by arrival at SS.

Detailed route, ECO and sign-off
--------------------------------

The detailed route ran alone at 12 threads and converged without a
violation left after nine iterations, in 4,988 s at 22.3 GB (run 9: 7,810
s, the same course):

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
     - 8
   * - violations, run 10
     - 24,862
     - 5,256
     - 4,668
     - 194
     - 17
     - 6
     - 5
     - 5
     - 0
   * - violations, run 9
     - 25,315
     - 5,330
     - 4,757
     - 200
     - 30
     - 5
     - 5
     - 0
     -

The ECO swapped two cells (``eco_vt``) and left every clock met in the
functional mode at SS and FF. The whole sign-off, ``signoff run
signoff/hbmc_chan.toml -j 6 --record`` (``build/signoff/chan_run10``,
about 24 minutes), reads::

  SIGNOFF FAIL hbmc_chan (not signed off): 26 passed; failed: slack; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
        fail hold/shift/FF: -0.002591 ns (at least 0), scan_in1 to reg_rdata[7]_reg/SI; 2 of 7369 endpoints miss, by 0.00512 ns in all

.. list-table::
   :header-rows: 1

   * - check
     - run 9
     - run 10
   * - setup at SS / TT / FF
     - +3.3 / +300.5 / +341.2 ps
     - +5.9 / +299.4 / +339.9 ps
   * - hold at SS / TT / FF, functional
     - +14.6 / +6.3 / +2.8 ps
     - +15.8 / +9.8 / +2.7 ps
   * - hold in shift mode at SS / TT / FF
     - met (+2.3 ps at FF, ``scan_in1``)
     - +15.8 / +9.1 / -2.6 ps (``scan_in1``, 2 endpoints)
   * - slew at SS, clock slew at TT
     - 0.283 ns, 49.9 ps
     - 0.295 ns, 47.9 ps
   * - port skew at SS, pclk / fclk / rclk
     - 25.0 / 2.3 / 2.8 ps
     - 26.3 / 3.2 / 1.8 ps
   * - routing, LVS trace, DRC
     - 0 violations, 0 shorts, 0 opens; passes
     - the same
   * - static IR drop VDD / VSS
     - 0.19% / 0.22%
     - 0.20% / 0.27% (at most 0.5%)
   * - crossings
     - 10 of 10
     - 10 of 10, the input queue's hand-over entry among them
   * - power at TT under the workload
     - 7.67 mW
     - 7.68 mW
   * - cell area, wire
     - 7,307.9 um2, 352,527 um
     - 7,335.3 um2, 360,910 um

The two hold misses are scan inputs into the first flop of their chains
(``scan_in1`` to ``reg_rdata[7]_reg``, ``scan_in3`` to
``g_pc[0].u_sched.u_queue.g_entry[19].pred[1]_reg``), both flops behind
clock gates. Each path is the port, a hold cell (HB4xp67, RVT) and the
input buffer (BUFx2, RVT); the input delay counts from the register nearest
the mean arrival of sclk (155.4 ps at FF) and the capture flop's clock
arrives at 205.3 ps. The flow's shift-mode hold repair after the tree and
its routed ECO time the design in OpenROAD, whose timer passes no clock
through a clock gate while ``scan_en`` is held at 1: a session on the
routed database with the shift constraints reports both paths as
unconstrained (``build/eco_trial/dbg2.tcl``), so the flow never repairs
them, and their cells are RVT already, so no swap of the ECO can slow them.
Run 9 held +2.3 ps on the same kind of path. A fix needs the tree stage to
see these paths (a hold margin for the scan inputs, or timing the shift
mode with the clock gates' test enable in place of the held ``scan_en``),
and a new layout from the tree. The miss stands in ``signoff/pending``;
``signoff run --only slack`` then reads OPEN for it
(``build/signoff/chan_run10_slack``). ``runs/signoff.csv`` keeps run 9's
passing figures, since this run did not pass.

The project's own checks pass on the routed netlist and database: the
four-state reset check, the scan flush through all six chains, the scan
enable of all 7,130 scan flops, the pin list (246 pins in order), and the
layout figures (utilization 58.7% at placement, SLVT 2.80%, skew fclk 13,
pclk 45 and rclk 5 ps, insertion at the latest sink fclk 217 and pclk
369 ps, hold and delay cells 0.64%), which fail on the 100 ps insertion
limit of ``tests/cases/insertion_tight.limits`` as they must.
