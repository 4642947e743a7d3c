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

![Top level after detailed routing](doc/hbmc_route.png)

The picture is the top level after detailed routing (run 17 of
[runs](runs/README.rst)): the row of eight partitions (hatched) above the
band of top logic along the south edge, drawn with M1 to M3, and the SRAMs
as dark blocks at the end of each partition away from the centre. It is
made by `scripts/layout_picture.py` from the database's DEF.

**Status: not signed off. RTL frozen at 6e0397e** (Specification, section
RTL freeze: partition 67.068 x 187.380 um, 12,567.2 um2, 49,174 cells after
synthesis; top 568.620 x 239.220 um, 136,025.3 um2, 100,167 cells after
synthesis). The partition of the frozen RTL has been routed, repaired by an
ECO of threshold-voltage swaps, streamed to GDS and taken through a whole
sign-off run (run 8, see `runs/partition_run8.rst`): `SIGNOFF OPEN`, 22
checks passed, with routing, the layout-versus-schematic trace, slack, clocks,
electrical and record open in `signoff/pending`. Setup meets at every corner;
the open items are 40 routing violations in one spot (five of them shorts),
hold at FF on scan hops, slew, and the clock slew at TT. The top of run 17
has been routed without a router violation, repaired by threshold-voltage
swaps, streamed to GDS, written as hand-off views and taken through a whole
sign-off run (`runs/top_layout.rst`, `build/signoff/top_run17b`):
`SIGNOFF OPEN`, 20 checks passed (structure, grid, DRC on the windows
drawn, LVS as far as the kit allows, routing, power, gate-level simulation,
equivalence, crossings, bench, coverage, mutants among them), with size,
macros, IR drop, slack, clocks, electrical, constrained, levels, goals and
record open in `signoff/pending`: fclk setup -109.6 ps and hold -111.1 ps,
fclk port skew and clock slew at one leaf that also clocks two SRAMs, IR
drop 7.37%, slew at the test clock muxes and on scan_en, and the
partition's view that the top was placed with. The power grid of
`flow/pdn.tcl` now has wider M8 and M9 straps and M5 straps over the SRAMs,
which bring the IR drop of run 17's routed database to 1.96% when its grid
is built again (run 17g); run 19, the first placement with them, lost 20%
of wire length in its placer and failed at global route. Misses against
the targets are listed below and in `signoff/pending`.

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| sustained line rate (`bench_line_rate_pct`) | at least 90% | 85.1% | bench `+test=workload`, CI on 70882c7 |
| pick order (`bench_max_pick_order_late_cycles`) | 0 | 0 | bench `+test=contention` and `+test=errors`, CI on 70882c7 |
| partition cells | about 24,000 (`cells` 48,000, size check 72,000) | 49,174 synthesized, 51,944 placed, 55,850 after the clock tree, at `QUEUE_DEPTH` 24 | run 8 |
| top cells (partitions apart) | about 17,000 (`cells` 34,000, size check 51,000) | 100,167 synthesized (90,713 without buffers and ties), 117,221 after the clock tree | run 17 |
| partition placed WNS at SS, fclk / pclk | within 5%: -47 / -62 ps | 0 / -4.0 ps | run 8 |
| top placed WNS at SS, fclk / pclk | within 5%: -47 / -62 ps | -37.9 / met | run 17 |
| partition setup, routed and extracted | no violation | met at SS, TT and FF after the ECO (-146.8 ps at SS before it) | run 8, whole sign-off |
| partition hold, routed and extracted | no violation | -17.2 ps at FF, 20 endpoints (scan hops in the queue) | run 8, whole sign-off |
| top setup and hold after the clock tree | no violation | fclk -17.7 ps setup, -79.5 ps hold; pclk and rclk met (run 17); -58.7 / -12.9 ps (run 19) | runs 17 and 19 |
| top setup and hold at global route | no violation | fclk -112.6 ps setup, -126.2 ps hold (run 18 with repair there: -62.8 / -56.2 ps) | runs 17 and 18 |
| top setup and hold, routed and extracted | no violation | fclk -109.6 ps setup over 1,042 endpoints after the ECO (-182.9 ps before it); hold -111.1 ps at SS, -103.5 ps at FF (-108.8 ps at FF in shift mode); pclk and rclk setup met | run 17, whole sign-off (`top_run17b`) |
| partition utilization | 58% | 58.3% placed, 64.2% after the clock tree (4,490 scan-shift hold cells) | run 8 |
| top utilization (cells and SRAMs over the area beside the partitions) | 53% | 60.0% after the clock tree | run 17 |
| outline | about 2.5:1, long edge south | 568.620 x 239.220 um, 2.38:1 | runs 13 to 17 |
| SLVT share | at most 35% | 1.84% (partition), 2.29% (top), after the clock tree; top 5.02% after the ECO | runs 8 and 17 |
| top global-route overflow | 0 | 0 (runs 16, 17 and 18); run 19 congested after its repair | runs 16 to 19 |
| top routing violations | 0 | 0 after nine router passes (3 h 45 min at 12 threads); routing check passes | run 17, whole sign-off |
| partition routing violations | 0 | 40 after 12 router iterations, all within 10 um at (45, 140) um | run 8 |
| partition DRC | no class beyond a stock block's | passes on the 36 of 133 windows that the sign-off drew | run 8, whole sign-off |
| top DRC | no class beyond a stock block's | passes on the 274 of 1,368 windows that the sign-off drew | run 17, whole sign-off |
| hold buffers and delay cells | under 8% of cell area | 6.12% (partition), 6.98% (top) | runs 8 and 17, after the clock tree |
| skew inside the partition | 80 ps | fclk 24, pclk 38, rclk 4 ps | run 8 |
| skew per domain across levels | 100 ps | fclk 233 ps at SS (200 TT, 183 FF): SRAM clock pins at 748 ps, partition registers from 515 ps; pclk 64 to 83 ps and rclk 61 to 93 ps pass. Flat timing, func: fclk -109.6 / -111.1 ps at SS, hold -100.6 ps at TT and -110.0 ps at FF, pclk hold -5.9 ps (TT) and -17.2 ps (FF) inside the partitions, boundary paths +11.6 ps; shift: hold -111.1 ps at SS, -100.6 at TT, -97.4 at FF, setup met | run 17, `scripts/flat_timing.sh` on both routed netlists |
| fclk and pclk insertion | at most 600 ps | partition 208 / 375 ps; top fclk 735 ps at the SRAM clock pins (574 ps mean), pclk up to 579 ps (run 17); fclk 672 ps with SRAM clock buffers, pclk1 623 ps against the routed partition's views (run 18) | runs 8, 17 and 18 |
| scan flush through every chain | all chains | partition: 6 of 6 pass; top with its partitions: 65 of 65 pass | runs 8 and 17, routed netlists |
| reset X check | no unknown control output | partition and top pass (top: 58 control and constant outputs known) | runs 8 and 17, routed netlists |
| static IR drop | 0.5% partition, 2.0% top | partition 0.23% (1.58 mV); top 7.37% on VDD, 6.10% on VSS, worst at slice 7's SRAM, fed on its M9 straps every 50 um per rail (run 17); with the present grid built again on run 17's routed database, 1.88% on VDD and 1.96% on VSS (run 17g) | run 8, whole sign-off; run 17, whole sign-off; run 17g, sign-off of grid and ir |
| mutants caught, top | 26 of 30, 14 of 20 in control | passes, 4 survivors listed below | CI on 70882c7 |
| mutants caught, partition | 26 of 30, 14 of 20 in control | passes, 2 survivors | CI on 70882c7 |
| line and branch coverage | 90% | passes at both levels | CI on 70882c7 |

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
| power grid (top: M8 and M9 straps 2 um wide every 6 um, M5 straps over each SRAM) | `pdn.tcl` | `2_2_pdn.odb` |
| placement and repair | `place.tcl` | `3_place.odb` |
| scan stitching by clock tree and location, scan port buffers | `scan.tcl` | `4_1_scan.odb`, `scan_chains.txt` |
| clock gate copies beside their registers (top), clock trees, SRAM clock buffers (top), setup and hold repair at SS and FF | `cts.tcl`, `split_gates.tcl`, `sram_clocks.tcl` | `4_cts.odb` |
| global route, setup and hold repair on its wires, changed nets routed again | `grt.tcl` | `5_1_grt.odb` |
| detailed route (the top first takes the routed partition's obstructions) and fill | `droute.tcl` | `5_3_fill.odb` |
| timing ECO on extracted wires: threshold-voltage swaps chosen, then made in place on the routed database | `eco_vt.tcl`, `eco_apply.tcl` | `5_4_eco.odb` |
| final database, netlist, SPEF, DEF, GDS | `final.tcl`, `gds.py` | `6_final.*` |
| hand-off views (LEF, Liberty SS/TT/FF, netlist, SPEF, SDC, GDS) | `handoff.tcl` | `views/` |

`make layout` builds the partition to its views and then the top on them.
`make signoff` runs `make layout`, `signoff run` on each level (for the top
after `scripts/power_sources.py` has written the supply feed points on its
M9 straps from the routed DEF into `signoff/hbmc.power.toml`), and
`scripts/checks.sh`: the four-state reset check (`scripts/reset_xcheck.sh`),
the scan flush through every chain (`scripts/scan_flush.sh`), layout figures
(utilization, skew, insertion, SLVT share and hold-buffer area by location,
`scripts/layout_figures.tcl`), the scan enable of every scan flop, which
proves the shift-mode false paths to D pins (`scripts/check_scan_enable.py`),
and flat timing across both levels with the skew per domain across them
(`scripts/flat_timing.sh`), each with a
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

- Partition routing: 40 violations remain after the router's 12 iterations
  (run 8), all in one spot about 10 um wide at (45, 140) um, among them five
  shorts that the layout-versus-schematic trace reports. The router's tail
  iterations spent about 12 minutes each on that spot alone. The ECO that
  sized cells and added hold buffers could not be rerouted (963,046
  violations at 40% of its first pass), so the ECO is now threshold-voltage
  swaps alone, which need no new wire.
- Partition hold at FF: -17.2 ps on 20 scan hops between queue entries, and
  `scan_out5` -14.3 ps at FF in shift mode (ends on the rclk tree); the flow
  repairs hold against the functional port budgets only, and the ECO adds no
  buffer. Slew: 58 pins up to 0.348 ns against 0.32 ns at SS; clock slew
  85 ps against 60 ps at TT on 52 pins.
- Partition utilization 64.2% after the clock tree against 58%: 4,490 hold
  cells on scan-shift hops.
- Top timing, routed and extracted (run 17): fclk setup -109.6 ps over
  1,042 endpoints after the threshold-voltage ECO, from the crossbar's
  credit registers to the slices' grant-context registers; hold -111.1 ps
  on scan hops inside the slices and on `rel<c>_ready` to the SRAM read
  enables. Run 17's tree spreads the slices' registers over about 150 ps
  and its global route was not repaired; run 18 (SRAM clock buffers,
  repair at global route, the routed partition's views) reaches -62.8 ps
  setup and -56.2 ps hold at global route and is the start of the next
  route. fclk insertion 735 ps (run 17) and 672 ps (run 18) against 600 ps:
  the trunk to the partitions takes about 380 ps and each partition adds
  about 208 ps inside, so the top's registers, balanced to them, come at
  about 590 ps; a trunk of its own along the band is the next step.
  Utilization 60.0% against 53%.
- Top electrical: the gate of sclk drives the eleven test clock muxes
  across the die without a buffer (0.905 ns slew at SS), and scan_en
  reaches the scan flops at up to 0.384 ns against 0.32 ns (run 17).
  Placement now repairs the sclk gate's net as well (run 19: four muxes
  and two buffers on it), and global route repairs slew on its own wires
  since run 18; neither has been routed yet.
- Top macro view: the top was placed with the partition's view from its
  clock tree; the routed partition's obstructions reach 72 nm higher and
  were added before routing, but the database's master keeps the older
  boxes too, so the sign-off's LEF comparison fails. Run 19 is placed on
  the routed partition's views.
- Top IR drop 7.37% (run 17). The grid of `flow/pdn.tcl` now gives 1.88%
  on VDD and 1.96% on VSS on run 17's routed database (run 17g), with
  little margin (13.7 mV against 14 mV on VSS, at slice 7's SRAM); a routed
  top with that grid has not been made.
- Top run 19 (the routed partition's views, the new grid, sclk repaired)
  failed at global route: its placement ended with 20% more wire than run
  17's, the incremental route after repair was congested. The next top run
  needs a placement that keeps run 17's wire length.
- Top size: 100,167 cells after synthesis against the size check's 51,000
  (the ungated enables of the port stages and the crossbar added 4,400).
- Line rate 85.1% against 90%: the read-write turnaround and per-bank refresh
  of busy banks (see `runs/line_rate.rst`). A write drain that holds reads
  back reached 89.2% but breaks the oldest-row-hit rule and was left out.
- Surviving mutants (sign-off of the top, build/signoff/mut_top5, and CI on
  70882c7): at the top the drain count's reset value (reloaded from
  `DRAIN_CYCLES` before it is read), the ring node's state in a branch that
  no state reaches, the CCD timer's reset value (it runs out within the
  400 cycles of `RECOVERY` that follow every pclk reset) and one slot's
  update enable held at 1 (the flops then load their own value); in the
  partition the first reset stage of pclk and one bank-group timer's reset,
  both hidden by `RECOVERY` in the same way. None of them changes an output
  that the ports can see in any run that the specification allows, but the
  sign-off did not prove them equivalent. The replay address of slice 6,
  which survived before, is now caught by the replay phase of `+test=ecc`.
- Scan capture mode is not defined: in a capture cycle on sclk the
  cross-tree paths would miss hold, so ATPG must mask the crossing flops.
