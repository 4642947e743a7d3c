Partition run 8: frozen RTL to global route
===========================================

Run 8 takes ``hbmc_chan`` from the RTL of the freeze (the pick-order and
refresh changes, see the record on pick order) through the committed flow to
global route. The flow now buffers every scan port after stitching, and the
clock tree is built with the committed settings (run 7's routed database had
a tree built with ``-no_insertion_delay``). Its detailed route (12 threads,
about 21 GB) was started once the top's route trial had been stopped, and
was still converging when this record was written:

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
   * - violations, run 8
     - 31,926
     - 7,704
     - 6,813
     - 1,462
     - 662
     - 458
     - 367
     - 276
   * - violations, run 7
     - 28,269
     - 6,256
     - 5,392
     - 553
     - 155
     - 32
     - 14
     - 14

Run 8 converges more slowly than run 7, which had 1.6 points less
utilization after the tree. Each of the later iterations takes about
eight minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8
   * - cells after synthesis
     - 46,774
     - 49,174
   * - die
     - 65.448 x 182.520 um
     - 67.068 x 187.380 um (12,567 um\ :sup:`2`)
   * - cells placed, utilization
     - 47,033, 56.6%
     - 51,944, 58.3%
   * - placed WNS at SS, fclk / pclk
     - 0 / 0 ps
     - 0 / -4.0 ps (15 endpoints)
   * - cells after the tree (taps and fill aside), utilization
     - 50,720, 62.6%
     - 55,850, 64.2%
   * - skew fclk / pclk / rclk
     - 24 / 41 / 20 ps
     - 24 / 38 / 4 ps
   * - insertion fclk / pclk (max)
     - 212 / 367 ps
     - 208 / 375 ps
   * - hold and delay cells (scan shift alone)
     - 6.41% (6.26%)
     - 6.12% (5.93%)
   * - SLVT share
     - 0.26%
     - 1.84%
   * - WNS / TNS at global route, pclk setup
     - met (run 7's first global route)
     - -90.7 ps / -6,611.8 ps, 207 endpoints
   * - pclk hold at global route
     - met
     - -18.6 ps, 47 endpoints
   * - global-route overflow
     - 0
     - 0 (M3 at 60%, M2 at 55%)

.. image:: ../doc/hbmc_chan_run8.png

The picture is run 8 at global route, made by ``scripts/layout_picture.py``
from the database's DEF: the partition's outline filled with cells, and the
M5 and M6 power straps over them.

Figures after the tree come from ``scripts/layout_figures.tcl`` on
``4_cts.odb`` (placement parasitics); the global-route figures from the
stage's own report.

The worst pclk path at global route runs from ``entry_bank[20]`` of
pseudo-channel 1 through the bank-state lookup and the row-ready logic into
``entry_row_ok[11]``. The register's output takes 159 ps to switch under its
fan-out, and the launch clock arrives 70 ps after the capture clock. Run 7's
routed database missed by the same amount on paths of the same kind
(-95.4 ps), and the ECO's setup repair on that database, by gate sizing, Vt
swaps and pin swaps alone, closed it (``eco-before`` -95.4 ps, repair's final
WNS +0.003 ps on the extracted wires). So this miss is left to the ECO stage,
not to the RTL.

Utilization after the tree is 6.2 points over the 58% target. Of the 4,580
hold and delay cells, 4,490 sit on scan-shift paths: consecutive flops of a
chain stand next to each other, so each hop is a short wire between two
leaves whose arrivals differ by up to the pclk skew.

Detailed route, ECO and sign-off
--------------------------------

The detailed route ran again from the same global route at 12 threads with
``Dthe same 40 router markers; DRC passes on the 36 of 133 windows that the sign-off drew; 5 shortsND_ITER`` 12 and gave the first run's counts iteration by
iteration (31,926 after the first), then 276, 228, 179, 153 and 72, and 40
after the last: 12,581 s, 18 GB. All 40 sit in one spot about 10 um wide
around (45, 140) um. The extracted layout missed pclk setup by 146.8 ps over
300 endpoints at SS (the same ``entry_bank`` fan-out), and hold by 17.2 ps
at FF.

The ECO first repaired setup by sizing, Vt and pin swaps (+0.069 ps) and
hold with 40 buffers (+5.0 ps), but the reroute of the 503 nets that this
touched reached 963,046 violations at 40% of its first pass with 23 GB, and
was stopped. The ECO stage is now threshold-voltage swaps alone
(``eco_vt.tcl``, ``eco_apply.tcl``): the three flavours of a cell share its
footprint, so no wire changes. Two traps on the way: the repair's
incremental global route dropped the wires of the 442 nets that it touched
(opens in the sign-off's trace), so the swaps are listed in one session and
made on the routed database in another; and extraction before ``write_db``
rewrote the wires in path order, so that the DEF lost the router's
minimum-area patches (103,471 ``RECT`` entries, 7 missing shapes in the
GDS). The swaps are 158 cells, and pclk setup goes from -146.8 ps to met.

.. list-table::
   :header-rows: 1

   * - check
     - routed, no ECO (``chan_run8``)
     - after the ECO (``chan_run8e``)
   * - setup at SS / TT / FF
     - -146.8 ps at SS, 300 endpoints
     - met at SS, TT and FF (+0.034 ps at SS)
   * - hold at FF
     - -17.2 ps, 20 endpoints
     - -17.2 ps, 20 endpoints (scan hops)
   * - routing, DRC, LVS trace
     - 40 router markers (12 rules); DRC passes on the 36 of 133 windows drawn; 5 shorts
     - the same 40 router markers; DRC passes on the 36 of 133 windows that the sign-off drew; 5 shorts
   * - static IR drop
     - 0.23% (1.58 mV)
     - 0.23% (1.58 mV)
   * - verdict
     - FAIL, 19 checks passed
     - FAIL, 19 checks passed (five pending rows no longer failed); with the rows restated (``chan_run8f``): SIGNOFF OPEN, 22 checks passed, open routing, lvs, slack, clocks, electrical and record

Power is 7.45 mW at the sign-off's corner. The project's own checks on the
final netlist of the ECO all ran: the scan flush passes through all six
chains (1,463 flops on each pclk chain, 102 on rclk), the four-state reset
check passes (no control output unknown), and every one of the 7,114 scan
flops takes its scan enable from ``scan_en`` through at most 19 buffers, so
the shift-mode false paths to D pins hold. The layout figures are those
after the tree (utilization 64.2% against 58%, the one miss). The hand-off
views (LEF, Liberty at SS, TT and FF, each written in a session of its own,
netlist, SPEF, SDC of both modes and GDS) are in ``build/hbmc_chan/views``.
