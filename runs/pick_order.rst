Pick order, refresh choice and reset-qualified checks
=====================================================

The first layout pass left three changes to the RTL, all found by the
benches rather than by timing.

Same-address order (review table, L8)
-------------------------------------

An entry queued behind an older entry to the same bank, row and column kept
its ordered flag until it became the oldest entry of its queue, so younger
row hits went ahead of it for up to 190 pclk cycles. The bench's pick model
measures the lag as ``pick_order_late_cycles`` and a goal holds it to 0.

Each entry now stores its predecessor, the youngest older entry to its
address when it was queued, found through a tail flag that only the youngest
entry of each address carries. The ordered flag clears on the edge where the
predecessor leaves. Entries to one address leave oldest first (an ordered
entry may not be picked, and the held oldest entry is the oldest of its
address too), so the predecessor is queued exactly while any older entry to
the address is. A predecessor that leaves in the enqueue cycle was the only
entry to its address, and the new entry is then not ordered at all.

Refresh choice (review table, L10)
----------------------------------

With the L8 fix in place, ``+test=pick`` failed the bench's refresh deadline:
bank 0 of channel 7, pseudo-channel 0, was not refreshed within
``32*T_REFI + T_RAS + T_WR + T_RP`` (817 cycles at the run's timings). A
debug build that printed the bank state of that pseudo-channel showed the
cause. Banks were refreshed strictly in their turn. Bank 31 had been opened
12 cycles before it fell due, so its PRE waited for tRAS until cycle 2922
and its REF issued at 2934. Bank 0, due at 2909, could only start after
that, and a write to it in the cycle it fell due (its ready bit lags one
cycle) added tWR. Its PRE issued at 2950, too late for the deadline.

Banks still fall due in the fixed turn, but the refresh now takes the oldest
due bank that can take its PRE or REF in that cycle, found by rotating the
due and ready bits to start at the oldest turn and taking the first set bit.
A bank that waits no longer holds back the banks due after it. The
interface's refresh paragraph says so.

Reset-qualified checks (review table, L9)
-----------------------------------------

In the partition's gate-level runs of the whole sign-off of run 7, every run
stopped at time 0 on a crossbar assertion: the flops started at random
values or at ones, and the checks were qualified only by the synchronized
reset, which started released. The top's checks now also stay off while the
fclk reset pin is low; the port stages, the crossbar, the slices and the
captures take the pin as an input that only the checks read.

Results
-------

Bench runs (``tb/run_bench.sh``) and function checks
(``signoff run ... --only lock,design,bench,mutants,coverage``) on the RTL of
this change:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``pick_order_late_cycles``, ``+test=contention``
     - 81
     - 0
   * - ``pick_order_late_cycles``, ``+test=errors``
     - 190
     - 0
   * - ``line_rate_pct``, ``+test=workload``
     - 85.1
     - 85.1
   * - ``+test=pick`` with the L8 fix alone
     - passes
     - fails the refresh deadline, passes with the L10 fix
   * - bench built with random initial values (``--x-initial unique``,
       ``+test=pick``, seeds 1 to 3)
     - not run before the fix
     - passes
   * - partition cells after synthesis
     - 46,774
     - 49,174

The predecessor index, the tail flags and the refresh choice add 2,400 cells
to the partition, mostly the refresh rotation and the per-entry predecessor
compares of both pseudo-channels.
