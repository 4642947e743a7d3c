# Komatiite-HBMC

Komatiite-HBMC is the request side of one HBM3 controller in ASAP7. It takes
64-byte line requests from eight fabric ports on a 943 ps fabric clock, steers
each line through an 8x8 crossbar to one of eight channels, keeps each line's
context in a join slot (64 per channel, in a 64x64 SRAM and flops), splits the
line into two 32-byte halves, schedules the DRAM commands of each
pseudo-channel on that channel's PHY clock, and releases the line once every
half has been issued (writes) or has passed its ECC check (reads). The top
level `hbmc` holds the port stages, the crossbar, the join slices, the
completion captures and the eight SRAMs, and eight copies `u_chan0` to
`u_chan7` of the hardened partition `hbmc_chan`.

![Top level after its clock tree](doc/hbmc_cts.png)

The picture is the top level after its clock tree and global route (run 12
of [runs](runs/README.rst)): the row of eight partitions (hatched) above the
band of top logic along the south edge, the power straps of the band, and
the SRAMs as dark blocks at the end of each partition away from the centre.
It is made by `scripts/layout_picture.py` from the database's DEF.

**Status: not signed off.** The partition has been taken through scan
stitching, clock tree, routing and GDS once (run 7) and, on the current RTL,
again to global route and detailed route (run 8, see
`runs/partition_run8.rst`). Its whole sign-off run of run 7 failed gatesim,
slack, clocks, electrical, crossings and equivalence; since then the gate
runs no longer stop at reset, the crossings are listed (0 unlisted), the
shift-mode false paths to D pins carry their proof, and the scan ports are
buffered. The top has its clock tree and a global route without overflow
(run 12), with fclk missing setup by 206 ps; a first detailed route of it was
stopped in its second iteration, and run 13 shows that the miss needs an RTL
change at the crossbar (see `runs/top_layout.rst`). The RTL is not frozen:
that change comes first. Misses against the targets are listed below and in
`signoff/pending`.

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| sustained line rate (`bench_line_rate_pct`) | at least 90% | 85.1% | bench `+test=workload`, CI on a69e886 |
| pick order (`bench_max_pick_order_late_cycles`) | 0 | 0 (190 before the L8 fix) | bench `+test=contention` and `+test=errors`, CI on a69e886 |
| partition cells | about 24,000 (`cells` 48,000, size check 72,000) | 49,174 synthesized, 51,944 placed, 55,850 after the clock tree, at `QUEUE_DEPTH` 24 (run 7: 46,774, 47,033, 50,720) | run 8 |
| top cells (partitions apart) | about 17,000 (`cells` 34,000, size check 51,000) | 95,801 synthesized, 101,829 placed (run 13); 113,967 after the clock tree (run 12) | runs 12 and 13 |
| partition placed WNS at SS, fclk / pclk | within 5%: -47 / -62 ps | 0 / -4.0 ps | run 8 |
| top placed WNS at SS, fclk / pclk | within 5%: -47 / -62 ps | -3.1 / met | run 12 (-7.8 in run 11) |
| partition setup at SS, routed and extracted | no violation | fclk and rclk met, pclk -95.4 ps (268 endpoints) | run 7 |
| partition hold at SS and FF, routed | no violation | met, +25.0 ps | run 7 |
| top setup and hold at global route | no violation | fclk -205.5 ps setup, -114.7 ps hold; pclk and rclk met but for pclk7 hold -4.8 ps | run 12 |
| partition utilization | 58% | 58.3% placed, 64.2% after the clock tree (4,490 scan-shift hold cells) | run 8 |
| top utilization (cells and SRAMs over the area beside the partitions) | 53% | 53.1% placed, 60.5% after the clock tree | run 11; run 12 |
| outline | about 2.5:1, long edge south | 555.0 x 234.9 um, 2.36:1 | run 11 |
| SLVT share | at most 35% | 1.84% (partition), 2.71% (top), after the clock tree | runs 8 and 12 |
| top global-route overflow | 0 | 0 (9,844 in run 8) | runs 10, 11 and 12 |
| partition routing violations | 0 | 0 | run 7 |
| hold buffers and delay cells | under 8% of cell area | 6.12% (partition), 7.61% (top) | runs 8 and 12, after the clock tree |
| skew inside the partition | 80 ps | fclk 24, pclk 38, rclk 4 ps after the tree | run 8 |
| skew per domain across levels | 100 ps | not measured (needs flat timing on routed levels) | |
| fclk and pclk insertion | at most 600 ps | partition 212 / 367 ps; top fclk 676 ps, pclk up to 552 ps | runs 7 and 12 |
| scan flush through every chain | all chains | partition: 6 of 6 pass | run 7, routed netlist |
| reset X check | no unknown control output | partition passes | run 7, synthesized and routed netlists |
| static IR drop | 0.5% partition, 2.0% top | partition 0.43% (2.98 mV); top not run | run 7, whole sign-off |
| mutants caught, top | 26 of 30, 14 of 20 in control | passes, 5 survivors listed below | CI on a69e886 |
| mutants caught, partition | 26 of 30, 14 of 20 in control | passes, 2 survivors | CI on a69e886 |
| line and branch coverage | 90% | passes at both levels | CI on a69e886 |

The partition came out about twice its estimate and the top about five
times. The estimates assumed about 2.5 cells per state flop; the scheduler's
per-bank timers (about 10,000 cells per pseudo-channel) and the join slices'
slot records (about 7,700 cells per slice) need far more. `QUEUE_DEPTH` is
24, the value in the range 24 to 40 that comes nearest the partition's
24,000 cells. The top's count is over the size check's limit and stands in
`signoff/pending`.

## Repository

| folder | contents |
|---|---|
| `rtl/common`, `rtl/chan`, `rtl/top` | SystemVerilog, one module per file; wrappers `hbmc_sync`, `hbmc_reset_sync`, `hbmc_async_fifo`, `hbmc_clock_gate`, `hbmc_clock_mux`, `hbmc_sram_64x64` |
| `rtl/macros` | simulation model of `fakeregfile_64x64` with the LEF's pins |
| `tb` | top-level testbench (twelve runs), unit benches in `tb/unit` |
| `model` | Murphi models of the join protocol and the pick pipeline, queueing model |
| `constraints` | SDC per level and mode (`func`, `shift`), in ps and fF |
| `flow` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `scripts` | CI script, flow check, floorplan and scan target check, layout picture |
| `signoff` | sign-off configurations, the specification's locked limits, pending items |
| `designs` | design descriptions for sign-off |
| `doc` | specification, interface, integration notes, design review |
| `runs` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Verilator, Icarus Verilog (the reset and scan checks), Yosys with `read_slang`, OpenROAD, KLayout and the ASAP7 platform
in `$FLOW_HOME/platforms/asap7`. `make model` also needs `rumur` (Debian
package). Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Running

The test command, which CI runs at every landing:

    make ci

It runs, side by side: `signoff run --only lock,design,bench,mutants,coverage`
on both levels, the unit benches, and the partition's flow through placement
and scan stitching with `scripts/check_flow.tcl` (unconstrained endpoints,
constraints that match nothing, illegal macros, open supply pins, and a
negative case that must fail), `scripts/check_floorplan.tcl` (floorplan
targets and every scan chain traced from its output to its input, with a
negative case on the unstitched placement), and `signoff run --early` on the
placed partition and on the top's synthesized netlist. It ends with a line
`N passed, N failed`.

The layout flow has one script per stage in `flow/`, driven by
`flow/flow.mk`. Each stage saves a database and runs again only when the
content of one of its inputs changes.

| stage | script | database |
|---|---|---|
| synthesis, clock gates | `synth.tcl` | `1_synth.v` |
| floorplan, scan flop swap, pins, macros | `floorplan.tcl` | `2_1_floorplan.odb` |
| power grid | `pdn.tcl` | `2_2_pdn.odb` |
| placement and repair | `place.tcl` | `3_place.odb` |
| scan stitching by clock tree and location, scan port buffers | `scan.tcl` | `4_1_scan.odb`, `scan_chains.txt` |
| clock gate copies beside their registers (top), clock trees, setup and hold repair at SS and FF | `cts.tcl`, `split_gates.tcl` | `4_cts.odb` |
| global route | `grt.tcl` | `5_1_grt.odb` |
| detailed route and fill | `droute.tcl` | `5_3_fill.odb` |
| timing ECO on extracted wires: threshold-voltage swaps chosen, then made in place on the routed database | `eco_vt.tcl`, `eco_apply.tcl` | `5_4_eco.odb` |
| final database, netlist, SPEF, DEF, GDS | `final.tcl`, `gds.py` | `6_final.*` |
| hand-off views (LEF, Liberty SS/TT/FF, netlist, SPEF, SDC, GDS) | `handoff.tcl` | `views/` |

`make layout` builds the partition to its views and then the top on them.
`make signoff` runs `make layout`, `signoff run` on each level and
`scripts/checks.sh`: the four-state reset check (`scripts/reset_xcheck.sh`),
the scan flush through every chain (`scripts/scan_flush.sh`), layout figures
(utilization, skew, insertion, SLVT share and hold-buffer area by location,
`scripts/layout_figures.tcl`), the scan enable of every scan flop, which
proves the shift-mode false paths to D pins (`scripts/check_scan_enable.py`),
and flat timing across both levels (`scripts/flat_timing.sh`), each with a
bad input that must fail. It runs
outside CI and takes hours. `make abstract_cts-hbmc_chan` writes the
partition's views from its clock tree, so that the top can be laid out
before the partition is routed (`CHAN_VIEWS=build/hbmc_chan/abstract_cts`).
`DROUTE_END_ITER` stops the detailed route after fewer iterations for a
first pass, and `FLOW_OUT` sends a stage's database to a trial folder.

Other targets: `make place` (both levels through placement),
`make abstract-hbmc_chan` (the partition's LEF and Liberty from its
placement, for CI), `make bench`, `make unit`, `make model` (Murphi, outside
CI, under five minutes each).

## Open items

- RTL freeze not declared: the top's fclk miss (run 13) is a path longer
  than one cycle from the crossbar's credit registers through the
  arbitration to the grant registers of the far slices, so the crossbar's
  grant and its payload need a register stage (see `runs/top_layout.rst`).
  Splitting the clock gates beside their registers did not help (-402.3 ps
  before repair in run 13, -407.7 ps in run 12).
- Line rate 85.1% against 90%: the read-write turnaround and per-bank refresh
  of busy banks (see `runs/line_rate.rst`). A write drain that holds reads
  back reached 89.2% but breaks the oldest-row-hit rule and was left out.
- Finding L11: the interface's refresh bound leaves out `T_RTP`; with bench
  seeds 3, 4 and 6 `+test=pick` sees a bank refreshed 819 cycles apart
  against the bound of 817. The twelve runs use seed 1, which passes.
- Partition timing: pclk -90.7 ps at global route in run 8, on the fan-out
  of the queue's `entry_bank` registers into the row-ready logic. The ECO's
  setup repair by sizing closed the same kind of miss on run 7 (-95.4 ps to
  0), but the ECO's reroute processed every net and has not run to its end.
- Partition utilization 64.2% after the clock tree against 58%: 4,490 hold
  cells on scan-shift hops. The shift-mode output hold of `scan_out5` and
  `scan_out0` (-80.0 ps at SS on run 7) needs hold buffers in the layout:
  the flow repairs hold against the functional port budgets only.
- Top: the first detailed route (run 12, stopped in its second iteration)
  took 57 minutes for its first iteration at 12 threads and left 80,697
  violations; the top needs its fclk met before a full route. fclk insertion
  676 ps against 600 ps, utilization 60.5% after the clock tree, and shift
  hold on the top's SI pins (155 endpoints, -103.5 ps in an estimate on run
  12's tree).
- Top size: over the size check's 51,000 cells.
- Surviving mutants, caught by no run yet (CI on a69e886): at the top the
  drain count's low bit, the ring node state of partition 3, the CCD
  timer's reset value, one slot-busy update and slice 6's replay address
  load; in the partition the first reset stage of pclk and one bank-group
  timer's reset. The crowded-refresh phase of `+test=pick` catches the
  refresh choice's offset 25, which survived before it.
- The whole sign-off run, both modes and every corner, on the top; the
  top's hand-off views; flat timing and skew across the levels.
