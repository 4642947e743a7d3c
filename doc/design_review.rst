Design review
=============

The architecture plan was reviewed before any design work by working
concrete cases through it: ordinary traffic, limits, errors, resets and the
budgets of area, pins and timing. The table keeps the findings of the design
review of the architecture plan, each with the fix that the design carries or
the reason for none, and the test or run that covers it. Bench runs are named
by their ``+test`` argument. The state is that of the twelve bench runs
and the two Murphi models at the commit of the README's figures.
Later changes to the architecture are reviewed in the same way.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - state
   * - R1
     - high
     - Ports 0, 1 and 2 send to one channel at the same edge. With one grant
       per channel per cycle the third line is queued later than five cycles
       after acceptance, and its allocation notice has no fixed delay. A
       port cannot refuse the request by its channel, because ``ready`` is a
       register output with about 75 ps left between the two port budgets.
     - A two-entry port stage. The five-cycle bound is held from acceptance
       for a request granted at once and from the grant for one that waits,
       as stated in Specification, section Pipeline and latencies. The
       notice is sent at the grant and carries ``alloc_seq``.
     - ``+test=contention`` checks the latency of every request from
       acceptance and from its grant and prints the worst wait.
     - passes
   * - R2
     - high
     - A bank is open on row 5, the oldest entry wants row 7 and a younger
       one hits row 5. From the same stale state the row slot sends PRE and
       the column slot RD to that bank at one edge, and in the next cycle a
       second row-5 hit still looks ready and goes to a closed bank. The same
       happens after PREA or REF, and with a second column command in one
       bank group inside ``T_CCD_L``.
     - The pick masks every entry that the previous edge's commands affect:
       the bank of an ACT or PRE, the bank group of a column command, and
       every bank after PREA or REF. The row slot never takes the column
       slot's bank in the same cycle.
     - ``+test=pick`` with the bench's DRAM model checking every timing rule,
       and ``model/pick.m``.
     - passes (bench and model)
   * - R3
     - high
     - Eight saturated ports send to uniformly random channels with one
       request held per port. Head-of-line blocking limits them to 0.618 of
       the port rate, 82% of the line rate, below the 90% goal. An all-bank
       refresh fills one pseudo-channel's queue in 40 ns and then stalls
       every port.
     - A two-entry port stage whose younger entry can be granted first,
       per-bank refresh, and an aborted answer at once for a request to a
       closed channel.
     - ``+test=workload`` prints ``FIGURE line_rate_pct`` with refresh on,
       goal at least 90. ``+test=random`` covers uniform traffic.
     - fails: 84.5%, see the table of runs
   * - R4
     - high
     - Every port sends its 66 bits to every slice. About 530 wires then
       cross each SRAM, where only M6 is free with about 390 usable tracks.
       The arbitration loop from port 0 to the arbiter of channel 7 and back
       is about 760 um, 900 to 1,000 ps at SS against 915 ps.
     - The port stages and the crossbar sit together at the centre of the
       band above the request pins. Each channel's granted line runs out to
       its own slice, and at most three buses pass any SRAM.
     - The top's placement and global-route runs, with no overflow and the
       placed SS timing of the arbitration path.
     - placed (run 4); global route not run
   * - R5
     - medium
     - The top's 53% has no definition. The sign-off command counts the
       partitions as macros, and the band alone is filled to 34 to 47%. A
       partition sized at 58% from its synthesized area grows by 8 to 24%
       with clock tree and repair.
     - Utilization is defined for both levels in Specification, section
       Floorplan, and measured by the project's own script. The partition
       core is sized from the placed and repaired area. The top's figure is
       computed from the synthesized area, and a shortfall is reported with
       its cause.
     - ``scripts/check_floorplan`` on every placed and routed database, in
       CI at placement.
     - passes at placement (runs 4 and 5)
   * - R6
     - medium
     - Port 0 reads line X in slot 5 and then writes X in slot 6. The write
       issues, the read of slot 5 fails ECC, and its replay returns the new
       data and is released ok.
     - Each busy read slot has a write-seen flag, set when a write to its
       channel is allocated. A failed read with the flag set is released
       poisoned and not replayed.
     - ``+test=ecc`` injects an ECC failure after a write to the same line.
       ``model/join.m``.
     - passes (bench and model)
   * - R7
     - medium
     - ``rst_fclk_n`` falls just after an edge. ``req0_ready``, a flop with
       synchronous reset, still shows 1 at the next edge, the host completes
       the transfer, and the reset drops the request.
     - Every ``ready`` and ``valid`` output at a level boundary is ANDed with
       the asynchronously asserted reset.
     - ``+test=reset_fclk``, ``+test=reset_pclk`` and ``+test=reset_rclk``,
       in which the scoreboard answers every accepted request.
     - passes
   * - R8
     - high
     - After an fclk reset alone, the first request is decoded with the
       default address map and goes to the wrong channel. An rclk reset in
       mid-traffic pushes default timings and map into domains that are
       running.
     - Each register lives in the domain that uses it and is reached from
       the ring by handshake. A domain's reset restores only its own
       registers and clears its enable. An rclk reset loses only the access
       in flight.
     - ``+test=reset_fclk``, ``+test=reset_pclk`` and ``+test=reset_rclk``
       with an access in the first cycle after the reset and the map
       programmed again and checked, and ``+test=ring``.
     - passes
   * - R9
     - medium
     - A REF issues at pclk edge *n* and ``rst_pclk0_n`` is low for two
       cycles. The PREA after the reset comes about 7.5 ns after the REF,
       inside ``T_RFC``. The same can happen inside ``T_WR`` or ``T_RAS``.
     - After a pclk reset the partition waits ``RECOVERY`` cycles, at least
       ``T_RFC``, before its PREA.
     - ``+test=reset_pclk`` resets the channel right after a REF and right
       after a WR, with the DRAM model checking timing across the reset.
     - passes
   * - R10
     - medium
     - A replay or a full slot pool makes a granted request wait. A reset of
       one channel strands its busy slots.
     - A grant needs a free slot and queue credit that counts every line in
       flight and every replay. After a pclk reset the busy slots are
       released aborted (further case 5 below).
     - ``+test=full`` with the slot pool and the input queue full, and
       ``+test=reset_pclk`` in mid-traffic.
     - passes
   * - R11
     - low
     - The locked cell counts, 48,000 and 34,000, are twice the estimates,
       so a netlist half as large again as its estimate passes the size
       check.
     - No change. Synthesis settings alone move the count by half, so a
       bound at the estimate would fail a correct netlist. The estimates are
       held by the cell count of each run, and ``QUEUE_DEPTH`` is set to
       come nearest 24,000 cells.
     - The cell count per level in the table of runs.
     - recorded

Further cases
-------------

Six more cases were found in the plan after the review. The design handles
each as below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 18 7

   * - case
     - failing case
     - what the design does
     - covered by
     - state
   * - 1
     - The two-bit sequence number of a port counts accepted requests and
       wraps after four. While an older request waits for its channel,
       four younger ones are granted, and the older one's notice then
       carries a number that the data path has already used.
     - ``alloc_seq`` is the request's position among the port's accepted
       requests that have had no notice, so it names exactly one request
       however long an older one waits.
     - ``+test=contention`` and ``+test=random``, whose allocation tracker
       checks every notice.
     - passes
   * - 2
     - A read half fails and is poisoned at once. The slot is freed while
       the line's other half is still outstanding, and that half's status
       later reaches the slot's new owner.
     - A line is released only after every requested half has reported,
       failed halves and replays in flight included.
     - ``+test=ecc`` and ``model/join.m``.
     - passes (bench and model)
   * - 3
     - The lag mask covers banks and bank groups only. From stale bits a
       read follows a write in another bank group inside ``T_WTR_S``, a
       write follows a read inside ``T_RTW``, and two ACTs to different
       banks issue on consecutive cycles inside ``T_RRD_S``.
     - For one cycle after a column command, every column entry of the
       opposite direction is masked. For one cycle after an ACT, every other
       ACT is masked.
     - ``+test=pick`` and ``model/pick.m``.
     - passes (bench and model)
   * - 4
     - Oldest-first selection of issuable entries lets a read wait for ever
       behind a stream of writes to other bank groups, and a row miss wait
       for ever behind a stream of hits to its bank.
     - Once the oldest entry of a queue has waited ``AGE_LIMIT`` cycles, the
       queue issues commands only for that entry until it has issued.
     - ``+test=starve`` with a bound derived from ``AGE_LIMIT`` and the
       timing rules, and ``model/pick.m``.
     - passes
   * - 5
     - A pclk reset comes while all 64 slots of the channel are busy. The
       slots are held until the drain interval ends, so no request for the
       channel can take a slot, and one by one every port fills with
       requests for it and stops accepting.
     - The busy slots are released aborted as soon as the fclk side sees the
       reset. The drain interval only delays the reopening of the channel.
     - ``+test=reset_pclk`` with all 64 slots busy.
     - passes
   * - 6
     - A replay starts while a write to the same line is being granted. The
       write reaches the DRAM ahead of the replay, and the replay returns the
       write's data and is released ok.
     - The replay is granted through the crossbar like a request, so a
       replay and a write of one channel are never granted in the same
       cycle. The write-seen flag is tested again when the replay loads the
       line register, and a replay that finds it set is cancelled and the
       line poisoned.
     - ``+test=ecc``, with a replay racing a write grant, and
       ``model/join.m``.
     - passes (bench and model)

Later findings
--------------

Faults found by the models, the benches and the placement runs after the
design work began.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 20 10

   * - case
     - failing case
     - fix, or reason for none
     - covered by
     - state
   * - L1
     - An ECC status for a read issued before a pclk reset arrives after the
       drain and is taken for the slot's next owner (Murphi join model).
     - The data path must return or discard such status before
       ``DRAIN_CYCLES`` have passed after the reset, and ``DRAIN_CYCLES``
       must be at least 16 (Interface, section Channel state).
     - ``model/join.m``
     - passes
   * - L2
     - A stray ECC status for a requested read half whose RD has not issued
       completes that half, because the top does not track issue.
     - None in the design: tracking issue would cost two flops per slot. The
       interface forbids the data path to send such a status.
     - not tested, by design
     - open, listed
   * - L3
     - After a pclk reset with all slots busy, new aborted requests took the
       freed slots at once, and a find-first release starved the old slots.
     - Releases are served round-robin over the slots.
     - ``+test=reset_pclk`` on channels 4, 3 and 0
     - passes
   * - L4
     - An entry whose bank is refreshed waits about 152 cycles, past
       ``AGE_LIMIT``, and the age hold then stalled the whole queue.
     - The age count stops while the oldest entry's bank waits for or is in
       a refresh.
     - ``+test=workload`` (75.3 to 84.5%)
     - passes, goal of 90% still missed
   * - L5
     - The slices' channel state and replay request, driven 270 um from the
       crossbar, fed its grant decision in the same cycle (-141 ps at SS).
     - Both are registered at the centre; the crossbar ignores a replay
       request for two cycles after its grant.
     - top placement run 8 (fclk -1.3 ps), ``+test=ecc``
     - passes
   * - L6
     - The top's first global route overflows 9,844 times, mostly on M4 and
       M6 along the band.
     - The pins had been packed into the west 452 um, up to 140 um from
       their partitions. Each channel's pin group now sits under its own
       partition and the centre group under the crossbar, and the SRAMs
       stand at the end of their partition away from the centre, so that no
       granted line crosses its own SRAM.
     - top global route of runs 10 and 11, no overflow
     - passes
   * - L7
     - ``cmd<c>_col_ap`` is tied to 0, so the timer sees those outputs as
       unconstrained endpoints.
     - The pin is removed from both levels, since auto-precharge is never
       used, and the data-path block ties the PHY's bit (Interface, command
       slots). ``req<i>_alloc_seq`` is one bit wide for the same reason: a
       two-entry port stage gives positions 0 and 1 only.
     - bench, twelve runs; early sign-off of both levels in CI
     - fixed in the RTL
   * - L8
     - An entry queued behind an older entry to the same bank, row and
       column issues only once it is the oldest of its queue, not as soon as
       the older entry has issued, so younger hits go ahead of it for up to
       190 pclk cycles.
     - Each entry records its predecessor, the youngest older entry to its
       address when it was queued (the entry that then carries the tail
       flag), and its ordered flag clears when that predecessor leaves.
       Entries to one address leave oldest first, so the predecessor is
       queued exactly while any older entry to the address is.
     - the bench's pick model, figure ``pick_order_late_cycles`` of
       ``+test=contention`` and ``+test=errors``, held to 0 by a goal: 0 in
       both runs after the fix (from 81 and 190)
     - passes
   * - L9
     - A crossbar assertion fires at time 0 when the simulator starts every
       flop at a random value, because it is not qualified by reset.
     - The top's checks are also disabled while the fclk reset pin is low,
       which the modules take as an input read only by the checks.
     - bench build with random initial values (Verilator ``--x-initial
       unique``, ``+test=pick`` from three seeds); the gate-level runs of
       the sign-off
     - passes in the RTL bench
   * - L10
     - With the L8 fix, ``+test=pick`` found bank 0 of channel 7 not
       refreshed within ``32*T_REFI + T_RAS + T_WR + T_RP``: banks were
       refreshed strictly in their turn, so bank 31, opened 12 cycles before
       it fell due, held bank 0 back for its own tRAS, and bank 0 then waited
       for its tWR.
     - Banks still fall due in turn, but of the due banks the oldest one
       that can take its PRE or REF goes first, so a bank that waits does
       not hold back the banks due after it.
     - ``+test=pick`` (refresh deadline of the bench's DRAM model)
     - passes
   * - L11
     - ``+test=pick`` with bench seeds 3, 4 and 6 (the default seed 1 and
       seeds 2 and 5 pass) finds a bank of channel 7 refreshed 819 cycles
       after its last refresh against the interface's bound of 817
       (``32*T_REFI + T_RAS + T_WR + T_RP``). The bank took a RD in the
       cycle it fell due (its ready bit lags one cycle), its PRE waited
       ``T_RTP`` (40, above ``T_RAS + T_WR`` = 37) and its REF ``T_RP``.
       Every timing rule held.
     - The bound in Interface, section DRAM timing rules, now reads
       ``32*T_REFI + T_RAS + max(T_WR, T_RTP) + T_RP`` (833 cycles for that
       bank), and says why. The design is unchanged.
     - ``+test=pick`` with seeds 3, 4 and 6 passes, run by hand; the
       bench's twelve runs (the sign-off's limit) keep seed 1
     - fixed in the specification
   * - L12
     - The crossbar's grant register was clock-gated, with the arbiter's
       ``grant_any`` as the gate's enable. The gate sees its clock about
       233 ps before its registers and needs 150 ps of setup, so the
       arbitration (about 540 ps) cannot reach it in one fclk cycle
       wherever it is placed (top run 13, -580.7 ps before repair).
     - The grant register loads on every edge; its fields are read only
       with ``grant_valid``. A request still reaches its input queue five
       cycles after acceptance.
     - bench, twelve runs; top runs 16 and 17
     - fixed in the RTL
   * - L13
     - Top run 17, routed and extracted at SS: fclk setup -109.6 ps over
       1,042 endpoints. The crossbar's queue credit, ``spent`` and slot FIFO
       were loaded straight from slice and partition signals
       (``slot_push``, ``chan_reset``, ``line_credit``), so the placer put
       them beside the far slice, and one fclk cycle carried about 230 ps
       of wire back to the centre, the arbitration (about 480 ps) and the
       wire out again.
     - Every update from a slice or a partition passes a register at the
       slice and a copy at the centre, and the state that the arbitration
       reads loads only from those copies and the arbiter's grants. The
       slot FIFO is 5 deep for the four-edge refill loop. The queue credit
       stays at the input queue's 32 lines (round trip about 15 fclk
       cycles, 11.3 lines). ``ENABLE`` goes straight to the crossbar, and
       the slice aborts a line grant while it sees the channel in reset or
       draining. The grant path and the five-edge request pipeline are
       unchanged (Specification, Crossbar and credits).
     - bench, twelve runs, with a credit audit after ``+test=ecc`` and
       ``+test=reset_pclk`` and partition 7 disabled in ``+test=ring``;
       ``line_rate_pct`` 85.0 with L14 (85.1 before); top run 20
     - fixed in the RTL; timing open until a routed top
   * - L14
     - Top run 17 missed fclk hold (-111.1 ps at SS) partly on
       ``rel<c>_ready`` to the SRAM read enables: the port reached each
       slice's read enable through the release move and issue logic, and
       the SRAM clock pins came 60 to 160 ps after the registers of their
       leaf, while a port's hold budget counts from 0 ps.
     - The release port is driven from a two-entry output buffer. The SRAM
       read is issued from registers alone, and ``rel<c>_ready`` goes only
       to the buffer's flops. Latency and rate are unchanged (one release
       per edge). ``req<i>_ready`` takes ``ENABLE`` at its register's
       input. Every port of both levels was traced on the RTL, and the
       exceptions are listed in Specification, Port registers.
     - bench, twelve runs (``+test=full``: 68 releases on consecutive
       edges; ``+test=ecc``: release latency); slice unit bench
     - fixed in the RTL; hold open until a routed top
   * - L15
     - Partition run 8: the router's last 40 violations, five of them
       shorts, sat in one spot about 10 um wide at (45, 140) um, where 24
       of the 152 clock gates stood within 7 um of each other beside the
       logic of their enables, each with the BUFx12 root of its own tree.
     - Every clock gate with more than 24 registers gets a copy beside each
       group of 24, in the partition as at the top, so that the gates stand
       among their registers.
     - partition run 9: 0 router violations after 8 iterations in 2 h 10
       min at 12 threads (run 8: 40 after 12 iterations in 3 h 30 min)
     - fixed in the flow
   * - L16
     - Partition run 8 took 4,490 hold cells on scan hops (64.2% after the
       tree) and still missed hold by 17.2 ps at FF: the chains were
       stitched before the tree, the hold margin of 15 ps gave almost every
       hop a cell (4,236 of 7,114 scan inputs have 10 to 20 ps of hold
       slack at FF), and the global route did not repair hold.
     - The tree stage stitches the chains again along its leaves
       (5,662 hops between leaves to 909), hold is repaired with a 5 ps
       margin at SS, TT and FF after the tree and again at global route,
       since hold improved from the global to the detailed route at both
       levels (run 8: +1.4 ps, top run 17: +15 ps).
     - partition run 9: 430 hold cells after the tree (0.60% of cell
       area), hold met at every corner in the sign-off
     - fixed in the flow
   * - L17
     - Partition run 8: ``scan_out5`` missed output hold in shift mode by
       14.4 ps at FF. Chain 5 ends on the early rclk tree, and the shift
       mode's port budgets count from the mean arrival of sclk over every
       tree, which the functional repair never sees.
     - Hold is repaired once more against the shift mode's constraints, in
       a session of its own (``flow/hold_shift.tcl``), since reading a
       second mode's SDC into one session replaces the clocks that the
       first mode's port delays refer to.
     - partition run 9 (3 cells; shift hold met in the sign-off)
     - fixed in the flow
   * - L18
     - Partition run 8: 58 pins up to 0.348 ns of slew against 0.32 ns at
       SS after routing, and 85 ps of clock slew against 60 ps at TT on 52
       leaf pins: the leaves were 40 um across and routed on M2 and M3,
       while the tree stage estimated them on M5.
     - Slew is repaired 20% below the limit at placement, after the tree
       and at global route. Leaf clusters are at most 30 um across, and
       clock nets are routed from M4 up.
     - partition run 9 (slew and clock slew pass in the sign-off)
     - fixed in the flow
   * - L19
     - The line rate stays at 85% against 90% after three different
       attempts.
     - No further change. ``model/line_rate_bound.py`` replays the
       workload's requests under the pick and DRAM timing rules: any pick
       under the rules reaches at most 91.1% on it, and the specified pick
       with its one-cycle lag masks 88.4%, because of the read-write
       turnarounds (7.5 points) and refresh (1.6 points).
     - record on line rate
     - open, listed
   * - L20
     - Top run 20: with the RTL of L13, the placer still put each channel's
       arbitration state beside its slice (channel 0's registers at a mean
       x of 75.6 um, the centre at 284.3 um), and the worst fclk path after
       the global route still went from channel 7's ``credit_held`` out to
       the arbiter and back to slice 7 (-18.2 ps after repair).
     - Placement sets the 504 state registers down in one column per
       channel at the centre before global placement and holds them as
       fixed cells while it runs (``flow/xbar_centre.tcl``). The grant
       registers stay free.
     - top run 21: mean x 255 to 309 um per channel, fclk -4.0 ps over 24
       endpoints at placement (run 20: -28.8 ps over 466), the worst path
       inside the centre
     - fixed in the flow
   * - L21
     - Top runs 20 and 21: the tree builder hung the partitions' rclk pins
       on one BUFx12 net over 211 um (219 to 246 ps of clock slew at SS),
       and their pclk pins on the slices' register leaves up to 66 um away
       (116 to 126 ps at TT, limit 60 ps).
     - After the trees, a partition pin more than 75 um from its driver
       gets a chain of BUFx8 at most 50 um apart. Before the global route,
       a partition pin on a shared net more than 40 um from its driver gets
       a BUFx8 of its own, fed from the driver's input and placed halfway.
     - top run 21: partition pins at most 72.3 ps at SS at global route
       (the limit applies at TT); not yet routed
     - fixed in the flow; routed figure open
   * - L22
     - Top run 21: after the global route's repair, its incremental route
       stopped with congestion (GRT-0116), and the route of every net that
       replaced it left fclk at -56.4 ps over 485 endpoints, on clock-gate
       enables in the slices. Slice 6's ``drain_active`` register stood at
       x = 223 um, near the centre and 200 um from its slice, so the
       slice's ``closed`` term (``chan_reset | drain_active |
       fclk_draining``) was formed there: the slice's channel reset crossed
       the band to it and the result came back to the gates' enables,
       which have about 700 ps.
     - The slice ends of the crossbar's updates and the slice's drain
       state are held under their partition during global placement
       (``flow/xbar_centre.tcl``), as the crossbar's state is at the
       centre.
     - top run 22: placed fclk -1.6 ps, none of those registers more than
       40 um outside its slice (run 21: 16 to 20 per slice)
     - fixed in the flow; global route open (L23)
   * - L23
     - Top run 22: with the slice ends held, the crossbar's grant registers
       (``grant_context``, ``grant_bank``, ``grant_col``, ``grant_slot``,
       ``grant_valid``, ``grant_kind_q``) followed their loads out to the
       slices, so the arbitration's cycle carried a 65-load net along the
       band (channel 5: 215.8 ps of wire, 655.7 ps slew). fclk -133.1 ps
       over 933 endpoints at global route before the repair, about -48.6
       ps after it, and the route after the repair ended with 20
       overflows.
     - The grant registers are held at the centre, so the arbitration
       stays there and the grant crosses the band in the next cycle. In
       the state's columns (top run 23) the centre's bins reached 79.8%
       cell area and the global route did not converge, so each channel's
       grant registers take a column of their own beside the state, on the
       side of their slice (trial 24p: densest bin 73.7%, HPWL 736,924 um,
       fclk -1.9 ps placed). The global-route stage routes with a fifth of
       each layer kept when the whole route after the repair fails.
     - top run 24, global route: 0 overflow; fclk -23.2 ps over 85
       endpoints after the repair, none on the arbitration (all behind
       request and release inputs)
     - fixed at global route; not yet shown routed
   * - L24
     - A four-cycle fclk reset could let the input queue's write side leave
       reset before the read side had cleared its pointer (about 22 ps of
       margin in zero-delay simulation), so ``wfreed`` pulsed after the
       reset for entries never written after it and the crossbar's count
       rose above 32. The completion capture's FIFO popped stale events by
       the same race.
     - Each side of ``hbmc_async_fifo`` leads a reset of the whole FIFO
       from its own reset, holds the other side in reset until it confirms,
       keeps its own pointer until then and leaves reset only once the
       other side's pointer reads 0; a side waiting to lead stays in
       reset. The partition reads closed and busy until the queue's write
       side is out of reset.
     - FIFO reset bench (``make unit-fifo-reset``): 26 of 60 sets fail
       before the repair, 0 after it; partition run 10
     - fixed; the credit count under bit skew stays a listed miss
   * - L25
     - A read whose two halves failed ECC in the same pclk cycle got one
       replay more than ``RETRY_LIMIT``, since the slot decided once for
       both halves and counted one replay.
     - Each half gives up on its own, half 1 when half 0's replay takes the
       last one left, and the count drops by the replays made.
     - slice bench, "both halves fail in one cycle": 2, 3 and 4 replays for
       limits 1 to 3 before, 1, 2 and 3 after
     - fixed
   * - L26
     - The layout figures left every macro's clock pin out of the only
       insertion verdict, and flat timing gave none, so a routed top whose
       SRAM clock pins or partition registers arrived at 640 ps would have
       passed every check (top run 17 read 735 ps at the SRAM clock pins).
     - The layout figures judge the latest sink among registers and SRAM
       clock pins, and flat timing the latest arrival from the top's port
       over both levels' registers and the SRAM clock pins, each against
       600 ps and each shown failing on a 100 ps limit.
     - partition run 10's tree database: passes at 600 ps, fails at 100 ps
     - fixed in the checks; the top's routed figure is open
   * - L27
     - ``make signoff`` dropped the exit status of both ``signoff run``
       lines, so a SIGNOFF FAIL of either level left the target passing if
       the project's checks passed.
     - Every step still runs, and the target fails when any of them fails.
     - seen: the recipe on a tree without layouts ended in error after the
       top's SIGNOFF FAIL
     - fixed
