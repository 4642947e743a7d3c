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

![Placed top level](doc/hbmc_place.png)

The picture is the top level after placement (run 8 of [runs](runs/README.rst)):
the eight partitions in one row (hatched) above the band of top logic along
the south edge, the SRAMs as dark blocks in the band, upper metals hidden. It is made by
`scripts/layout_picture.py` from the placed database's DEF.

**Status: not signed off.** The design is placed at both levels with its
constraints. Clock trees, routing, GDS and the whole sign-off run have not
been done. Misses against the targets are listed below and in
`signoff/pending`.

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| sustained line rate (`bench_line_rate_pct`) | at least 90% | 84.5% | bench `+test=workload`, commit dcd3377 |
| partition cells | about 24,000 (`cells` 48,000, size check 72,000) | 46,715 synthesized, 47,856 placed, at `QUEUE_DEPTH` 24 | CI flow, commit dcd3377 |
| top cells (partitions apart) | about 17,000 (`cells` 34,000, size check 51,000) | 95,785 synthesized, 87,296 without buffers and ties | CI flow and size check, commit dcd3377 |
| partition placed WNS at SS, fclk / pclk | within 5%: -47 / -62 ps | 0 / -1.5 ps | CI flow, commit dcd3377 |
| top placed WNS at SS, fclk / pclk | within 5%: -47 / -62 ps | -3.1 / met | run 9, RTL of dcd3377 |
| partition utilization | 58% | 57.2% | CI flow, commit dcd3377 |
| top utilization (cells and SRAMs over the area beside the partitions) | 53% | 55.5% | run 9 |
| outline | about 2.5:1, long edge south | 555.0 x 232.7 um, 2.38:1 | run 9 |
| SLVT share | at most 35% | 0.0% (partition), 0.4% (top) | CI flow; run 9 |
| top global-route overflow | 0 | 9,844 (M4 5,962, M6 2,132, M2 1,695) | run 8, first global route |
| setup and hold in both modes, SS/TT/FF | no violation | not run (no clock tree) | |
| hold buffers and delay cells | under 8% of cell area | not run | |
| skew, insertion | 80 / 100 ps, 600 ps | not run | |
| static IR drop | 0.5% partition, 2.0% top | not run | |
| mutants caught, top | 85% of 30, 70% of 20 in control | 70.0% (21 of 30), 85% (17 of 20) | CI, commit dcd3377 |
| mutants caught, partition | 85% of 30, 70% of 20 in control | passes | CI, commit dcd3377 |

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
| scan stitching by clock tree and location | `scan.tcl` | `4_1_scan.odb`, `scan_chains.txt` |
| clock trees, setup and hold repair at SS and FF | `cts.tcl` | `4_cts.odb` |
| global route | `grt.tcl` | `5_1_grt.odb` |
| detailed route and fill | `droute.tcl` | `5_3_fill.odb` |
| timing ECO on extracted wires | `eco.tcl` | `5_4_eco.odb` |
| final database, netlist, SPEF, DEF, GDS | `final.tcl`, `gds.py` | `6_final.*` |
| hand-off views (LEF, Liberty SS/TT/FF, netlist, SPEF, SDC, GDS) | `handoff.tcl` | `views/` |

`make layout` builds the partition to its views and then the top on them.
`make signoff` runs `make layout`, `signoff run` on each level and
`scripts/checks.sh`: the four-state reset check (`scripts/reset_xcheck.sh`),
the scan flush through every chain (`scripts/scan_flush.sh`), layout figures
(utilization, skew, insertion, SLVT share and hold-buffer area by location,
`scripts/layout_figures.tcl`) and flat timing across both levels
(`scripts/flat_timing.sh`), each with a bad input that must fail. It runs
outside CI and takes hours. `make abstract_cts-hbmc_chan` writes the
partition's views from its clock tree, so that the top can be laid out
before the partition is routed (`CHAN_VIEWS=build/hbmc_chan/abstract_cts`).

Other targets: `make place` (both levels through placement),
`make abstract-hbmc_chan` (the partition's LEF and Liberty from its
placement, for CI), `make bench`, `make unit`, `make model` (Murphi, outside
CI, under five minutes each).

## Open items

- Line rate 84.5% against 90%: refresh of busy banks and bank conflicts
  between streams (see `runs/line_rate.rst`).
- Top size: over the size check's 51,000 cells.
- Top global route: 9,844 overflows on run 8, mostly M4 and M6 along the
  band (finding R4).
- Mutants of the top's draw: 70.0% against 85%; the survivors are listed in
  the pending file, each still to be answered by a directed test.
- Clock trees, scan stitching, routing, GDS, hand-off views and the whole
  sign-off run.
