FIFO reset bench and the retry count
====================================

Short resets of the dual-clock FIFOs
------------------------------------

A reset pin is held low for at least four cycles of its clock. In the
partition's input queue (32 entries, written on fclk, read on pclk) each
side of ``hbmc_async_fifo`` left reset on its own clock. The write side
compared its synchronized copy of the read pointer, still the value from
before the reset, with a register that its reset had set to 0, and pulsed
``wfreed`` at its first edge and again when the read side's zero arrived.
With a four-cycle fclk reset the read side cleared its pointer at most
3 x 1250 ps after the pin fell, and the write side started comparing from
4 x 943 ps, so about 22 ps decided whether ``line_credit`` pulsed for
entries that the reset had already given back. The completion capture's
FIFO, read on fclk, popped stale events by the same race.

``tb/unit/hbmc_fifo_reset_tb.sv`` (``make unit-fifo-reset``) holds both FIFO
instances with their parameters and clocks, the partition's credit register
and the capture's read. Its synchronizer model (``tb/unit/hbmc_sync_model.sv``)
adds a wire delay to each bit's input and lets a first stage that saw its
input change less than a window before the edge resolve one edge late, in
about half of the cases. Each run of the bench makes four sets of 300
trials:

- one reset of either pin, exactly four periods long, at a phase swept over
  one fclk period, after five lines and five events have passed and both
  FIFOs are empty: no credit, read or event may follow until something is
  written, and three lines and three events written after it must come out
  with three credits;
- two resets of one pin, with both FIFOs written on every cycle they can
  take an entry, the second 3 to 2,993 ps after the first has let go of one
  FIFO's side of that pin: after each fall the side in reset may read no
  entry written before it, and the input queue must return one credit for
  each line written after it and read.

When the bench was first made, each run of ``tb/unit/run_fifo_reset.sh``
built it once and ran it for ten settings of wire delay, late window and
seed, six sets of 300 trials each, so 60 sets in all, beside one listed miss
(see Credits under pointer skew below). Results on three versions of
``hbmc_async_fifo.sv`` (``FIFO_RTL`` pointing at each):

.. list-table::
   :header-rows: 1

   * - set
     - before the repair
     - hand-over, 5923bb0
     - hand-over with the pending side held, fc782c6
   * - one fclk reset, 300 ps on every bit, no late window
     - 2 of 300 trials fail
     - 0
     - 0
   * - one fclk reset, 300 ps, 100 ps window, seeds 1, 7 and 10
     - 75, 83 and 80 of 300
     - 0
     - 0
   * - one pclk reset, the same three
     - 18, 10 and 7 of 300
     - 0
     - 0
   * - one pclk reset, 0 to 150 ps per bit, 100 ps window
     - 2 of 300
     - 0
     - 0
   * - two fclk resets, worst set
     - 58 of 300
     - 167 of 300
     - 0
   * - sets with a failing trial, of 60
     - 26
     - 26
     - 0

The repair makes the reset cross by a hand-over. The side whose own reset
came raises a lead, which holds the other side in reset; the other side
clears its pointer and confirms; the leading side keeps its pointer until
the confirmation arrives, clears it one edge later and leaves reset one
edge after that once the other side's pointer reads 0; the following side
leaves reset one edge after it sees the lead fall. The first form of it
(5923bb0) let a side out of reset while it waited for the other side's last
confirmation to fall before it raised a new lead. After a second fclk reset
within a few cycles of the first, the input queue's write side then wrote
lines that the read side took before the FIFO was cleared, and the credit
count after the reset was off by one or two. The pending flag now keeps
that side in reset (fc782c6).

Faults planted by hand in copies of the RTL: the write side's pending flag
stuck at 0 fails 4 runs (credits for lines written before the reset). The
read side's flag stuck at 0 passes every run, as it survives the sign-off's
mutants in the partition (mutant 107). A read side waits on that flag past
its own reset only while the write side still confirms the last lead, and
the write side can add an entry only after it has dropped that
confirmation, which reaches the read side within one pclk and three fclk
edges, well inside the read side's reset of at least six of its cycles. So
no entry written before the reset can be read after it. This is argued,
not proved.

Credits under pointer skew, and the capture's check
---------------------------------------------------

The run with a wire delay drawn for each bit from 0 to 900 ps (within the
one fclk period that the constraints allow a crossing) failed on every
version above, in normal operation before and after the resets: 293 of 300
fclk and 110 of 300 pclk trials lost a credit. ``wfreed`` pulsed once for
each change of the write side's synchronized copy of the read pointer, so
two read steps that reached it within one fclk period, which a bit-to-bit
skew of more than about 300 ps allows, returned one credit for two entries,
and each such loss lowered the crossbar's credit count for the channel until
its next reset. The bench kept the run as a listed miss.

The write side now converts each reading of the read pointer to binary,
counts the entries since the last reading and pulses ``wfreed`` once per
cycle for each (a7a86d6). Since the bound of one fclk period is shorter than
the pclk period in which the read pointer moves, its bits arrive in the order
in which they changed and each reading is a pointer that the read side held.

The completion capture's check "capture: event FIFO full" was disabled only
while the synchronized pclk or fclk reset or the fclk pin was low. The reset
hand-over keeps the FIFO's write side in reset for some cycles after both
synchronizers release, and meanwhile ``wfull`` compares a cleared pointer
with a stale one: after a pclk reset with the FIFO at 8 of 16 entries the
write side holds its pointer at 8 while its copy of the read pointer reads
0, and after an fclk reset with the read pointer at 8 the write side clears
its pointer while its copy still reads 8. An ECC status in those cycles is
legal input (Interface, Channel state and Resets), is dropped because the
write side is in reset, and stopped the simulation on the check. The check
is now also disabled while the write side's reset view ``fifo_wreset_n`` is
low (a7a86d6).

The bench now holds ``hbmc_capture`` itself beside the two FIFOs, and each
run adds two sets of 300 trials: the capture takes events until its FIFO
stands at 8 of 16 and the fclk side has read them, then a pclk reset of four
pclk periods or an fclk reset of ten fclk periods is pulled at one of 30
phases over an fclk period, and one ECC status arrives 0 to 9 pclk cycles
after that clock's reset synchronizer has released. A check that fails stops
the run, which then gives no closing line and fails the script. The runs
are fourteen: the ten above, the skewed run (0 to 900 ps, 100 ps window,
seed 8) as an ordinary run, and three more with a delay drawn per bit (0 to
900 ps without late window, seed 11; 0 to 940 ps with the window, seeds 12
and 13), eight sets each, so 112 sets.

.. list-table::
   :header-rows: 1

   * - ``tb/unit/run_fifo_reset.sh`` (``BUILD_DIR`` in /tmp, one run each)
     - result
   * - FIFO and capture as landed in a7a86d6
     - 112 passed, 0 failed
   * - previous FIFO (``FIFO_RTL``, fc782c6), capture as landed
     - 90 passed, 22 failed: the four skewed runs fail every credit set, for
       example 293 and 111 of 300 in the single-reset sets at 0 to 900 ps
       with seed 8, 93 and 46 of 300 at 0 to 940 ps with seed 13
   * - previous capture (``CAPTURE_RTL``), FIFO as landed
     - 0 passed, 14 failed: every run stops on "capture: event FIFO full" in
       its first capture set (pclk reset)

Retry count of a two-half read
------------------------------

``hbmc_slice_slot`` decided once for both halves, so a read whose halves
both failed in the same pclk cycle got one replay more than
``RETRY_LIMIT``. The slice bench's case "both halves fail in one cycle"
(``make unit-slice``) reads both halves with every status failing, the
first two in one cycle, for ``RETRY_LIMIT`` 1 to 3:

.. list-table::
   :header-rows: 1

   * - ``RETRY_LIMIT``
     - replays before the repair
     - replays after it (3db5a39)
   * - 1
     - 2
     - 1
   * - 2
     - 3
     - 2
   * - 3
     - 4
     - 3

After the repair the line is released poisoned once its last replay has
reported, and a line whose two replays return ok is released ok.
