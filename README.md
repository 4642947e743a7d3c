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

**Status: not signed off.** The partition is signed off on the present RTL.
The top is not laid out on it.

The RTL was frozen at 6e0397e (Specification, section RTL freeze). Since
then the auto-precharge pin has left both levels, the release port and
`req<i>_ready` come from registers, the crossbar's arbitration state loads
only from registered copies at the centre (review table, L7, L13 and L14),
the dual-clock FIFOs cross a reset by a hand-over and return one credit for
each entry freed, and a read whose two halves fail ECC in one cycle counts
two replays (L24 and L25). The outlines stay those of the freeze
(67.068 x 187.380 um and 568.620 x 239.220 um).

Partition run 13 lays out the present RTL through the committed flow from
synthesis (`make views-hbmc_chan NUM_THREADS=12`) without a router
violation, and its whole sign-off (`signoff run signoff/hbmc_chan.toml -j 6
--record`) reads `SIGNOFF PASS hbmc_chan: 27 passed`
(`runs/partition_run13.rst`). Built again from an empty folder on a new
machine (run 13r), it gives the same figures and the same verdict, in 2 h
12 min to its views and 28 minutes of sign-off.

The last finished layout of the top is top run 17, on the frozen RTL,
routed at 2fd5308, and its whole sign-off reads `SIGNOFF OPEN` (b9a783e,
`runs/top_layout.rst`).
The picture above and every routed figure of the top below come from it.
None of the changes since the freeze is in that layout, so the reset
hand-over of the completion captures' event FIFOs and the slices' replay
count are not laid out at the top, and no layout holds both levels on the
present RTL. On the present RTL the top reaches the tree stage (top run 28:
fclk -2.5 ps placed, every clock met at SS, TT and FF after the tree). Its
global and detailed routes are open, and its detailed route does not fit in
a session (Open items). The top's misses stand in `signoff/pending`.

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| sustained line rate (`bench_line_rate_pct`) | at least 90% | 85.0%; the workload's bound is 91.1% for any pick under the rules and 88.4% for the specified pick (`model/line_rate_bound.py`) | bench `+test=workload` in the sign-off of partition run 13 |
| pick order (`bench_max_pick_order_late_cycles`) | 0 | 0 | the same |
| request into its input queue | within five fclk cycles of acceptance | exactly 5 edges for every request granted at once, at most 3 edges after the grant for every request (workload: 7,205 and 12,217 lines) | latency bench `make unit-latency`, run B3 (`runs/latency.rst`) |
| command pick | one pclk cycle, row hits back to back | a ready resident row hit issued at the next edge unless a refresh held it (workload 366 of 394, 28 held); a new half issues 2 edges after its queue write, because its row compare is registered the cycle before the pick | latency bench, run B3 |
| partition cells | about 24,000 (`cells` 98,000 from the freeze) | 49,410 synthesized, 52,409 placed, at `QUEUE_DEPTH` 24 | partition runs 13 and 13r |
| top cells (partitions apart) | about 17,000 (`cells` 200,000 from the freeze) | 115,182 placed | top run 28 |
| outline, `die_area_um2` goal | partition 12,568 um2, top 136,026 um2, about 2.5:1, long edge south | partition 67.068 x 187.380 um (12,567 um2); top 568.620 x 239.220 um (136,025 um2, 2.38:1) | runs 10 and 20 |
| partition utilization, judged at placement | 58% within 2 points | 58.8% placed | partition run 13 |
| top utilization beside the partitions, judged at placement | 53% within 2 points | 56.5% placed, missed (`signoff/pending`) | top run 28 |
| partition setup and hold, routed and extracted, both modes | no violation | setup +5.0 ps at SS, functional hold +3.2 ps at FF, shift-mode hold +3.2 ps at FF | run 13, whole sign-off |
| partition routing, DRC, LVS trace | 0 violations, no class beyond a stock block's | 0 router violations, DRC passes, 0 shorts and 0 opens | run 13, whole sign-off |
| partition clock slew at TT, slew at SS | 60 ps, 320 ps | 48.8 ps; 291 ps | run 13, whole sign-off |
| partition static IR drop | 0.5% | 0.18% VDD, 0.20% VSS | run 13, whole sign-off |
| hold buffers and delay cells | under 8% of cell area | partition 0.78% routed (run 13); top 6.98% after the tree on the frozen RTL (run 17) | runs 13 and 17 |
| skew inside the partition | 80 ps | fclk 14, pclk 43, rclk 21 ps | run 13, `scripts/layout_figures.tcl` on the routed database |
| fclk and pclk insertion | at most 600 ps | partition 219 / 364 ps at the latest sink (run 13); top fclk 735 ps at the SRAM clock pins, routed, on the frozen RTL (run 17, `signoff/pending`) | runs 13 and 17 |
| skew per domain across levels | 100 ps | fclk 233 ps at SS, routed, on the frozen RTL (run 17, flat timing); not measured on the present RTL | run 17 |
| SLVT share | at most 35% | partition 2.55% routed (run 13); top 5.02% after the ECO (run 17) | runs 13 and 17 |
| top placed WNS at SS, fclk / pclk | within 5%: -47 / -62 ps | -2.5 / met | top run 28 |
| top setup and hold after the clock tree | no violation | met at SS, TT and FF for every clock (fclk +4.4 ps worst setup, at a clock-gate enable in slice 4) | top run 28 |
| top global route | 0 overflow, no violation | open on the present RTL | top run 28 |
| top setup and hold, routed and extracted | no violation | fclk -109.6 ps setup, -111.1 ps hold at SS on the frozen RTL | run 17, whole sign-off |
| top global-route overflow and routing | 0 | 0 overflow and 0 router violations on the frozen RTL | run 17 |
| top static IR drop | 2.0% | 7.37% (run 17); 1.88% VDD and 1.96% VSS with the present grid on run 17's routed database (run 17g) | runs 17 and 17g |
| scan flush through every chain | all chains | partition 6 of 6 (run 13); top with its partitions 65 of 65 on the frozen RTL (run 17) | routed netlists |
| reset X check | no unknown control output | partition passes (run 13); top passes on the frozen RTL (run 17) | routed netlists |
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
outside CI and takes hours, more than a session (Open items). `make abstract_cts-hbmc_chan` writes the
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

- Top layout on the present RTL. A detailed route cannot be continued in a
  new process: the new process keeps the wires in the database, but its
  repair passes act only on violations that it found itself, and a pass that
  rips up every net routes from the guides again (probes in
  `runs/top_layout.rst`). The top's route therefore has to end within one
  session. Run 26's route of the present centre took about 7.5 h at 14
  threads, and from an empty build folder the partition's flow (about
  2.5 h at 12 threads) and the top's stages to global route (about 4 h at
  14 threads) come before it, so a whole `make signoff` does not fit in a
  session.
- Top congestion at the centre. The horizontal layers M2, M4 and M6 stand at
  89 to 91% of the global router's capacity at x = 280 to 320 um (run 28's
  placement), where about 1,500 nets cross, most of them the ports'
  candidate fields fanning out to the crossbar's channel columns. The band's
  height, which sets that capacity, follows from the utilization targets of
  both levels (58% and 53%). Holding the crossbar in strips across the band
  overflowed the vertical layers, and partitions at 62% would lower the
  band's share over 90% from 14.2% to 5.8% but miss both utilization targets.
  The top's final global route keeps half of M2, 40% of M3 and 15% of M4 to
  M7 for the detailed router, which is not yet shown to shorten the top's
  route.
- Top inputs. Every request and release input needs hold delay at FF,
  because its input delay counts from the fclk trunk's mean arrival with the
  early derate and no common path (about 45 ps). The tree stage puts that
  delay between each pin and its input buffer (`flow/input_hold.tcl`, 1,405
  delay cells in run 28, each tied to VDD and VSS) and the global route's
  repair leaves those chains alone. No repair step has yet reached its hold
  repair with the chains left alone (trial t29 was stopped in its setup
  repair after 3 h), so whether this closes the inputs after routing is
  open.
- Top clocks. After run 21's tree, pclk spreads 86 to 111 ps and rclk 129 ps
  across both levels at SS, against 100 ps. The fclk insertion budget
  (Specification, section fclk insertion budget) counts 148 to 180 ps
  inside the partition, but partition run 13 measures 204 to 219 ps, so the
  partitions' fclk registers can come up to about 40 ps later than that
  derivation allows for. Routed figures are open.
- Partition margins. Partition run 13 signs off with 5.0 ps of setup at SS
  and 3.2 ps of hold at FF in both modes, less than the few picoseconds by
  which a block's hold can read worse in flat timing. Flat timing has not
  been run on the present levels.
- Top IR drop. The grid of `flow/pdn.tcl` gives 1.88% on VDD and 1.96% on
  VSS on run 17's routed database (run 17g), against 2.0%, and has not been
  routed with the top.
- Line rate 85.0% against 90% after three different attempts. The
  workload's request stream bounds any pick under the rules at 91.1% and
  the specified pick, with its one-cycle lag masks, at 88.4%
  (`runs/line_rate.rst`). The queue credit cannot grow past the input
  queue's 32 lines without a new partition.
- Surviving mutants. On the present RTL (`signoff run --only
  lock,design,bench,mutants,coverage`) the sign-off catches 27 of 30 and 18
  of 20 in control at the top, and 29 of 30 (two more proved equivalent)
  and 18 of 20 in the partition (survivors 16, 91 and 107). The read side's
  pending flag of the reset hand-over (partition 107) is argued
  unobservable under the design's clocks, since the write side adds entries
  only after dropping its confirmation of the last lead, which reaches the
  read side well inside the read side's own reset. `idle_q` without the
  command queues' empty flags (top 22) is argued equivalent, because an fclk
  reset flushes the command queues through the hand-over while the queue's
  write side holds `line_idle` at 0. The others change no port under the
  specification: the drain count's reset value is reloaded from
  `DRAIN_CYCLES` before anything reads it, no state reaches the ring node's
  default branch, a slot's update enable held at 1 loads only what its flops
  already hold, the reset value of `oldest_refresh` is replaced at the first
  edge after the reset while the queue is still empty, and the CCD timer's
  reset value (8) and a bank-group timer that keeps counting through a pclk
  reset run out before the first command that they could hold back, which
  follows `RECOVERY`, the PREA and `T_RP`. None of these is proved
  equivalent by the sign-off.
- Order of an fclk pointer's bits. The constraints bound each crossing bit
  to one fclk period, which equals the period of the pointers that move on
  fclk (the input queue's write pointer, the capture's read pointer). Their
  bits arrive in the order in which they changed only while the spread of
  clock arrival among the pointer's registers stays below the delay of its
  fastest bit, clock-to-output included. No check measures that spread
  against that delay.
- Scan capture mode is not defined. In a capture cycle on sclk the
  cross-tree paths would miss hold, so ATPG must mask the crossing flops.
