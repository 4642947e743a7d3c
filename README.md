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

**Status: the partition is signed off on the present RTL; the top is not.** The RTL was
frozen at 6e0397e (Specification, section RTL freeze); since then the
auto-precharge pin has left both levels, the release port and
`req<i>_ready` come from registers, the crossbar's arbitration state
loads only from registered copies at the centre (review table, L7, L13 and
L14), the dual-clock FIFOs cross a reset by a hand-over and return one credit
for each entry freed whatever the skew between pointer bits, and a read
whose two halves fail in one cycle counts two replays (L24 and L25). The
outlines stay those of the freeze (67.068 x 187.380 um and 568.620 x
239.220 um).

**The partition is signed off on the present RTL and flow.** Partition run
13 (`runs/partition_run13.rst`) is the present RTL, with the dual-clock
FIFO's per-entry credit count, through the committed flow from synthesis
(`make views-hbmc_chan NUM_THREADS=12`), routed without a router violation
at 12 threads, and its whole sign-off (`signoff run signoff/hbmc_chan.toml
-j 6 --record`, `build/signoff/chan_run13`) reads `SIGNOFF PASS hbmc_chan:
27 passed`. Its setup at SS has 5.0 ps left and its hold at FF 3.2 ps, in
both modes. The flow times shift mode with `scan_en` free, loads parasitics
before the constraints and gives the scan inputs a hold margin at the pin
(`runs/partition_run11.rst`).

The top has not been signed off on the present RTL and flow. Top run 17
(the frozen RTL, `runs/top_layout.rst`) read `SIGNOFF OPEN` with size,
macros, IR drop, slack, clocks, electrical, constrained, levels, goals and
record open. Of those, size and constrained now pass (`signoff run --early`
on the synthesized top). Top run 21 places the present RTL on run 9's routed
views, holds the crossbar's arbitration state at the centre during global
placement and builds the fclk trunk. It meets fclk within 4 ps at
placement and 5.6 ps after the tree, but reads -56.4 ps at global route on
the slices' clock-gate enables (review table, L22). Top run 22 holds the
slices' ends of those updates at their slices as well and meets fclk
within 1.6 ps at placement and 2.8 ps after the tree, but its global route
reads -133.1 ps before its repair, because the crossbar's grant registers
followed their loads out to the slices (L23), and its route after the
repair ends with 20 overflows. Top run 23 holds the grant registers in the
state's columns at the centre: fclk -2.2 ps after the tree, but the centre
reached 80% cell area and its global route did not converge. Run 24 holds
them in columns of their own beside the state: fclk -1.9 ps placed, -10.7
ps after the tree, and its global route ends with 0 overflow and fclk
-23.2 ps over 85 endpoints, all behind request and release inputs (the
listed input-port loss: hold cells on the inputs' shared nets), with hold
met at SS, TT and FF. Its detailed route was started and stopped at 30% of
its first pass for lack of session time; no figure. Its build folder was
lost with the machine. Run 25 builds run 24 again on the rebuilt partition
views at 14 threads: its placement repeats run 24's exactly (HPWL 736,924
um, fclk -1.9 ps over 8 endpoints). Run 26 gives the request and release
inputs their hold delay at the port (`flow/input_hold.tcl`): after its
tree every clock meets setup and hold at SS, TT and FF (fclk +21.5 ps
worst), and its global route after the repair (the top's global route is now two
stages, the repair and a whole route of the repaired netlist) has 0 overflow
and reads fclk -33.3 ps over 107 endpoints, hold -4.7 ps on one fclk and
-1.7 ps on one rclk endpoint, every pclk met (-140.4 ps fclk before the
repair). Its detailed route (first pass 87 minutes, 75,267 violations,
with the centre at 90 to 100% global-route usage) was stopped by the
kernel for want of memory in its second pass, when a CI run was started
beside it. Started again alone on the machine from its global-route
database, it followed run 17's course at 1.3 to 2.9 times its pass times
(60,398, 20,079, 17,845, 2,081, 808 and 450 violations after passes 0 to 5, stopped in pass 6 after 7 h 5 min because it could not end within the session, `runs/top_layout.rst`); no top is routed on the present RTL yet. The remaining misses stand in `signoff/pending` with the run
that measured them.

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| sustained line rate (`bench_line_rate_pct`) | at least 90% | 85.0%; the workload's bound is 91.1% for any pick under the rules and 88.4% for the specified pick (`model/line_rate_bound.py`) | bench `+test=workload` in the sign-off of partition run 13 |
| pick order (`bench_max_pick_order_late_cycles`) | 0 | 0 | the same |
| request into its input queue | within five fclk cycles of acceptance | exactly 5 edges for every request granted at once, at most 3 edges after the grant for every request (workload: 7,205 and 12,217 lines) | latency bench `make unit-latency`, run B3 (`runs/latency.rst`) |
| command pick | one pclk cycle, row hits back to back | a ready resident row hit issued at the next edge unless a refresh held it (workload 366 of 394, 28 held); a new half issues 2 edges after its queue write, because its row compare is registered the cycle before the pick | latency bench, run B3 |
| partition cells | about 24,000 (`cells` 98,000 from the freeze) | 49,412 synthesized, 52,222 placed, at `QUEUE_DEPTH` 24 | run 10 |
| top cells (partitions apart) | about 17,000 (`cells` 200,000 from the freeze) | 104,699 synthesized, 111,047 placed | run 21 |
| outline, `die_area_um2` goal | partition 12,568 um2, top 136,026 um2, about 2.5:1, long edge south | partition 67.068 x 187.380 um (12,567 um2); top 568.620 x 239.220 um (136,025 um2, 2.38:1) | runs 10 and 20 |
| partition utilization, judged at placement | 58% within 2 points | 58.7% placed | run 10 |
| top utilization beside the partitions, judged at placement | 53% within 2 points | 54.8% placed (run 21); 58.1% after the tree (run 20) | runs 20 and 21 |
| partition setup and hold, routed and extracted, both modes | no violation | setup +5.0 ps at SS, functional hold +3.2 ps at FF, shift-mode hold +3.2 ps at FF | run 13, whole sign-off |
| partition routing, DRC, LVS trace | 0 violations, no class beyond a stock block's | 0 router violations, DRC passes, 0 shorts and 0 opens | run 13, whole sign-off |
| partition clock slew at TT, slew at SS | 60 ps, 320 ps | 48.8 ps; 291 ps | run 13, whole sign-off |
| partition static IR drop | 0.5% | 0.18% VDD, 0.20% VSS | run 13, whole sign-off |
| hold buffers and delay cells | under 8% of cell area | partition 0.78% routed (run 13); top 6.98% after the tree (run 17) | runs 13 and 17 |
| skew inside the partition | 80 ps | fclk 14, pclk 43, rclk 21 ps | run 13, `scripts/layout_figures.tcl` on the routed database |
| fclk and pclk insertion | at most 600 ps | partition 219 / 364 ps at the latest sink (run 13); top fclk 735 ps at the SRAM clock pins routed (run 17); with the trunk, fclk 471.9 to 515.6 ps across both levels and pclk at most 588.2 ps after the tree, before routing (run 21); top not routed on the present RTL (pending) | runs 13, 17 and 21 |
| skew per domain across levels | 100 ps | fclk 233 ps at SS routed (run 17, flat timing); after the tree with the trunk, fclk 43.8 ps, port registers 20.8 ps, pclk 86.4 to 110.6 ps, rclk 129.0 ps (run 21, SS, before routing) | runs 17 and 21 |
| SLVT share | at most 35% | partition 2.55% routed (run 13); top 5.02% after the ECO (run 17) | runs 13 and 17 |
| top placed WNS at SS, fclk / pclk | within 5%: -47 / -62 ps | -1.6 / met | run 22 |
| top setup and hold after the clock tree | no violation | met at SS, TT and FF for every clock (fclk +21.5 ps worst setup, at `rel5_ready`) | run 26 |
| top global route | 0 overflow, no violation | 0 overflow at 34.89% usage; fclk -33.3 ps setup over 107 endpoints after its repair (-140.4 ps before), port and crossbar registers at the centre to slices' grant context; hold -4.7 ps on one fclk endpoint, -1.7 ps on one rclk endpoint; pclk met (run 26). Run 24: -23.2 ps over 85 endpoints behind request and release inputs; run 21 -56.4 ps; run 22 20 overflows; run 23 did not converge | runs 21 to 26 |
| top setup and hold, routed and extracted | no violation | fclk -109.6 ps setup, -111.1 ps hold at SS on the frozen RTL | run 17, whole sign-off |
| top global-route overflow and routing | 0 | 0 overflow and 0 router violations on the frozen RTL | run 17 |
| top static IR drop | 2.0% | 7.37% (run 17); 1.88% VDD and 1.96% VSS with the present grid on run 17's routed database (run 17g) | runs 17 and 17g |
| scan flush through every chain | all chains | partition 6 of 6 (run 13); top with its partitions 65 of 65 (run 17) | routed netlists |
| reset X check | no unknown control output | partition passes (run 13); top passes (run 17) | routed netlists |
| pin list against the interface's order | every pin in order | partition passes, 246 pins (run 13) | `scripts/pin_list.py` on the routed DEF |
| mutants caught | 26 of 30, 14 of 20 in control | partition 29 of 30 and 18 of 20; top 27 of 30 and 18 of 20 | `signoff run --only ...mutants` on the present RTL |
| line and branch coverage | 90% | partition 99.3% / 97.6% (run 10); top passes in CI | run 10, CI |

The partition came out about twice its estimate and the top about five
times. The estimates assumed about 2.5 cells per state flop; the scheduler's
per-bank timers (about 10,000 cells per pseudo-channel) and the join slices'
slot records (about 7,700 cells per slice) need far more. `QUEUE_DEPTH` is
24, the value in the range 24 to 40 that comes nearest the partition's
24,000 cells. The planned sizes were corrected at the freeze, and both
counts pass the size check.

## Repository

| folder | contents |
|---|---|
| `rtl/common`, `rtl/chan`, `rtl/top` | SystemVerilog, one module per file; wrappers `hbmc_sync`, `hbmc_reset_sync`, `hbmc_async_fifo`, `hbmc_clock_gate`, `hbmc_clock_mux`, `hbmc_sram_64x64` |
| `rtl/macros` | simulation model of `fakeregfile_64x64` with the LEF's pins |
| `tb` | top-level testbench (twelve runs), unit benches in `tb/unit` |
| `model` | Murphi models of the join protocol and the pick pipeline, queueing model |
| `constraints` | SDC per level and mode (`func`, `shift`), in ps and fF |
| `flow` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` |
| `scripts` | CI script, flow check, floorplan and scan target check, the project's own checks on the routed levels, pictures |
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
| clock gate copies beside their registers, clock trees (top: fclk trunk along the band, taps balanced to one arrival, a buffer beside each partition pin and SRAM), scan chains stitched again along the leaves, setup and hold repair at SS, TT and FF, hold repair in shift mode with `scan_en` free (OpenSTA passes no clock through a clock gate whose SE is held at 1) and a 25 ps margin on the partition's scan inputs | `cts.tcl`, `split_gates.tcl`, `clock_trunk.tcl`, `scan_order.tcl`, `hold_shift.tcl`, `shift_sdc.tcl`, `input_hold.tcl` | `4_cts.odb`, `scan_chains.txt` |
| global route (clock nets from M4 up), setup and hold repair on its wires, changed nets routed again (top: the repair and a whole route of the repaired netlist as two stages, the second keeping half of M2, 40% of M3 and 15% of M4 to M7 for the detailed router; the input delay chains' nets are kept from the repair) | `grt.tcl`, `grt_layers.tcl` | `5_1_grt_repaired.odb` (top), `5_1_grt.odb` |
| detailed route (the top first takes the routed partition's obstructions) and fill | `droute.tcl` | `5_3_fill.odb` |
| timing ECO on extracted wires: threshold-voltage swaps chosen for setup, then slower flavours for hold, made in place on the routed database; a report of shift-mode slack on its extraction | `eco_vt.tcl`, `eco_hold.tcl`, `eco_apply.tcl`, `eco_shift.tcl` | `5_4_eco.odb` |
| final database, netlist, SPEF, DEF, GDS | `final.tcl`, `gds.py` | `6_final.*` |
| hand-off views (LEF, Liberty SS/TT/FF, netlist, SPEF, SDC, GDS) | `handoff.tcl` | `views/` |

Each session that reads an SDC after the tree estimates or reads the
parasitics first: the SDC picks the register that its port budgets count
from (`at_mean_arrival`) when it is read, and the sign-off picks it with its
extraction loaded.

`make layout` builds the partition to its views and then the top on them.
`make signoff` runs `make layout`, `signoff run` on each level (for the top
after `scripts/power_sources.py` has written the supply feed points on its
M9 straps from the routed DEF into `signoff/hbmc.power.toml`), and
`scripts/checks.sh`: the four-state reset check (`scripts/reset_xcheck.sh`),
the scan flush through every chain (`scripts/scan_flush.sh`), layout figures
(utilization, skew, insertion, SLVT share and hold-buffer area by location,
`scripts/layout_figures.tcl`), the scan enable of every scan flop, which
proves the shift-mode false paths to D pins (`scripts/check_scan_enable.py`),
the pin list of each level against the interface's order
(`scripts/pin_list.py`), and flat timing across both levels with the skew per domain across them
(`scripts/flat_timing.sh`), each with a
bad input that must fail. Insertion is judged at every sink: the registers
and the SRAM clock pins in the layout figures, and the registers of both
levels from the top's port in flat timing. Every step runs, and the target
fails when either level's sign-off or the project's checks fail. It runs
outside CI and takes hours: the partition's half alone, from an empty build
folder to its views, took 3 h 33 min at 12 threads (run 9 rebuilt,
`runs/partition_run9.rst`), and the top's stages to global route took about
2 h 40 min at 14 threads in run 24, before a detailed route of 3 to 4 hours,
so a whole `make signoff` does not fit in one six-hour session (open item). `make abstract_cts-hbmc_chan` writes the
partition's views from its clock tree, so that the top can be laid out
before the partition is routed (`CHAN_VIEWS=build/hbmc_chan/abstract_cts`).
`DROUTE_END_ITER` stops the detailed route after fewer iterations for a
first pass, and `FLOW_OUT` sends a stage's database to a trial folder.

`scripts/input_paths.tcl` (`LEVEL=hbmc DB=... CORNERS="SS FF"`) lists the
hold cells on chains from each request and release port, the worst slack
from each port's inputs and through each request valid, and the worst
input paths in full, to read the top's input-port loss.

`make pictures LEVEL=... DB=... OUT=... RUN=... NAME=...` draws a
database's cells by unit with the ten worst setup paths, its global-route
congestion and its clock tree by arrival (`scripts/picture_data.tcl`,
`scripts/draw_pictures.py`).

`make unit-latency` (part of `make unit`) runs four of the top-level
testbench's runs with probes on the partitions' input queue and command
queue writes, and checks the request's five edges into its input queue and
the command pick against the specification.

`make unit-fifo-reset` (part of `make unit`) holds both dual-clock FIFOs
with their instances' parameters and clocks, pulls each reset pin low for
four periods at phases swept over one fclk period, once and twice in
succession, with a synchronizer model that adds wire delay and resolves one
edge late, and checks that no credit, read or event follows a reset for an
entry written before it and that the input queue returns one credit for
each entry freed, with each bit's wire delay drawn from 0 to 940 ps in four
of its fourteen runs (`runs/fifo_reset.rst`). Two sets of each run send an
ECC status to the completion capture itself in the cycles after a pclk or
fclk reset, with its FIFO at 8 of 16 entries, and the capture's check on its
FIFO must not fail.

Other targets: `make place` (both levels through placement),
`make abstract-hbmc_chan` (the partition's LEF and Liberty from its
placement, for CI), `make bench`, `make unit`, `make model` (Murphi, outside
CI, under five minutes each).

## Open items

- Top: not routed on the present RTL and flow. The figures of the routed
  top are still those of run 17 on the frozen RTL: fclk setup -109.6 ps and
  hold -111.1 ps at SS, fclk port skew 116.9 ps and clock slew 321.4 ps at
  TT, IR drop 7.37%, slew at the test clock muxes and on `scan_en`, and the
  partition's master with the older obstructions (`signoff/pending`). The
  present RTL has reached the tree stage at the top in run 28, on partition
  run 13's routed views: fclk -2.5 ps placed, every clock met at SS, TT and
  FF after the tree, with 1,405 input delay cells tied to their supply. Its
  global route's repair stopped twice: on EST-0104, and at its hold repair
  on RSZ-3009, where the resizer chose an input pin or a delay cell of those
  chains as the driver to buffer (setup was -42.9 ps over 2,029 endpoints
  after the setup repair); the stage now keeps the repairs off those chains'
  nets, and it was started again, so the global route and everything after
  it are open. Run 26's detailed route of that centre needed about 7.5 hours,
  and a detailed route cannot be carried across processes: a new process
  keeps the wires in the database, but its passes that repair violations
  act only on violations that it found itself, and the passes that rip up
  every net route from the guides again (probes in `runs/top_layout.rst`).
  The centre's load is on the horizontal layers: M2, M4 and M6 at 89 to 91%
  of the router's capacity at x = 280 to 320 um in a global route of run
  28's placement; about 1,500 nets cross the centre, most on the ports'
  candidate fields fanning out to the crossbar's channel columns. Holding
  the crossbar in strips across the band instead overflowed the vertical
  layers (4,083 overflows); partitions at 62% would lower the band's share
  over 90% from 14.2% to 5.8% but move both levels off the specification's
  utilization targets (58% and 53%), so it was not taken; the top's final
  route now keeps half of M2, 40% of M3 and 15% of M4 to M7, which on the
  partition left the detailed route's work unchanged in its first five
  passes and then did not end clean within two more (Load on the band's
  centre, and trial pc1, in `runs/top_layout.rst`). Unless the top's route
  comes out much shorter than run 26's, it cannot end within a session,
  and the top cannot be signed off.
- Top setup: with the crossbar's state held at the centre (run 21) the
  credit loop is gone, but the global route of run 21 misses fclk by
  56.4 ps on the slices' clock-gate enables, because a slice's drain state
  stood 200 um from its slice (review table, L22). The slice ends are now
  held at their slices as well (run 22: -1.6 ps placed, -2.8 ps after the
  tree), but then the crossbar's grant registers went out to the slices
  and the arbitration's cycle carried the wire (run 22: -133.1 ps at global
  route before its repair). Held in the state's columns they crowded the
  centre and the global route did not converge (run 23); run 24 holds
  them beside the state, and its global route is open (review table, L23).
- Top inputs: every request and release input needs hold delay at FF,
  because its input delay counts from the fclk trunk's mean arrival with
  the early derate and no common path (about 45 ps, up to 49.1 ps on run
  26's tree). Left to the hold repair, that delay went onto a valid's
  shared load-enable net (run 24: one HB4xp67 on about 100 loads, 195.9 ps
  at SS), behind every fclk miss at run 24's global route. From run 26 the
  tree stage puts each port's delay between its pin and its input buffer
  (`flow/input_hold.tcl`); whether that closes the inputs is judged at run
  26's global route. Those cells are marked do-not-touch, which
  `global_connect` skips, so run 26's 1,394 delay cells stood on no supply
  net; from b5d8d2c each is tied to VDD and VSS when it is inserted (seen
  on the partition's scan inputs in run 11, not yet run at the top).
- Top clocks: the fclk trunk (`flow/clock_trunk.tcl`) keeps fclk's top
  registers within 472.6 to 501.0 ps at SS after the tree (run 21); the
  partitions' clock pins get buffers of their own (run 21: 72.3 ps at SS at
  global route). After run 21's tree, pclk spreads 86 to 111 ps and rclk
  129 ps across both levels at SS, against 100 ps. Routed figures are open.
- Partition margins: partition run 13 signs off with 5.0 ps of setup at
  SS and 3.2 ps of hold at FF in both modes, less than the few picoseconds
  by which a block's hold can read worse in flat timing. Flat timing of
  the present top has not been run.
- Top IR drop: the present grid gives 1.88% on VDD and 1.96% on VSS on run
  17's routed database (run 17g), with little margin, and has not been
  routed.
- Line rate 85.0% against 90% after three different attempts. The
  workload's request stream bounds any pick under the rules at 91.1% and
  the specified pick, with its one-cycle lag masks, at 88.4%
  (`runs/line_rate.rst`). The crossbar and release changes took it from
  85.1% to 85.0%; the queue credit cannot grow past the input queue's 32
  lines without a new partition.
- Surviving mutants. Three of the nine that CI on 0e58965 left now fail
  the bench (each applied by hand to a copy of the RTL, which is itself
  unchanged and passes). The DRAM model takes the PREA after a reset only
  in the cycle after `RECOVERY` cycles, which catches the pclk reset stage
  of the partition that loses its reset. `+test=errors` sends six reads to
  each bank of every channel under the pick model, which catches the value
  that one bank timer of `u_chan2` keeps at zero. `+test=starve` writes WR
  and RD pairs to one address into entries 1 to 22 of every command queue,
  which catches the `leave` bit of `u_chan7`, and then a WR into entry 0
  with the RD to its address behind it, while an RD issued just before
  holds the WR back for `T_RTW`. That last case fails on a copy of the
  command queue whose entry 0 is never taken as the predecessor of a new
  entry (six of eight channels report the RD issued before its WR), and
  passes on the RTL (bench build of this commit, `+test=starve`, 2.1 s).
  On the present RTL (`signoff run --only
  lock,design,bench,mutants,coverage`, `build/signoff/fn_chan` and
  `fn_top`) the sign-off catches 27 of 30 and 18 of 20 in control at the
  top and 29 of 30 (two more proved equivalent) and 18 of 20 in the
  partition. Two survivors are new with the reset hand-over and its
  sample. One is the read side's pending flag (partition 107, see above).
  The other is `idle_q` without the command queues' empty flags (top 22),
  which is argued equivalent: an fclk reset reaches the partition's read
  side through the hand-over, which flushes the command queues while the
  queue's write side holds `line_idle` at 0. The bench's new last phase of
  `+test=reset_fclk` (an fclk reset with 18 lines waiting in channel 1's
  command queues) passes on that mutant too. The others change no port
  under the specification. The drain count's reset value is reloaded from
  `DRAIN_CYCLES` before anything reads it, no state reaches the ring
  node's default branch, a slot's update enable held at 1 loads only what
  its flops already hold, and the reset value of `oldest_refresh` is
  replaced at the first edge after the reset while the queue is still
  empty. The CCD timer's reset value (8) and a bank-group timer that keeps
  counting through a pclk reset have run out before the first command they
  could hold back, which follows `RECOVERY`, the PREA and `T_RP`; the
  second only while these cover the `T_RRD` of the last ACT before the
  reset, which the DRAM needs across the reset anyway. The sign-off has not
  proved these eight equivalent.
- Reset hand-over, read side's pending flag: a stuck-at-0 fault on it
  survives the partition's mutants (107) and the FIFO reset bench. It is
  argued unobservable under the design's clocks, since the write side adds
  entries only after dropping its confirmation of the last lead, which
  reaches the read side well inside the read side's own reset; not proved.
- Order of an fclk pointer's bits: the constraints bound each crossing bit
  to one fclk period, which equals the period of the pointers that move on
  fclk (the input queue's write pointer, the capture's read pointer). Their
  bits arrive in the order in which they changed only while the spread of
  clock arrival among the pointer's registers stays below the delay of its
  fastest bit, clock-to-output included. No check measures that spread
  against that delay; this is argued, not checked.
- Scan capture mode is not defined: in a capture cycle on sclk the
  cross-tree paths would miss hold, so ATPG must mask the crossing flops.
- A whole `make signoff` from an empty build folder does not fit in one
  six-hour session: the partition's half took 3 h 33 min at 12 threads
  (run 9 rebuilt; run 13's flow took 2 h 32 min beside other runs, and
  its sign-off 24 min), and the top needs about 5 hours to global route (run 26) and
  about 7.5 hours of detailed route after it, which cannot be split across
  sessions.
