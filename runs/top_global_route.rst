Top global route, runs 10 and 11
================================

Finding R4 asks for a top-level global route without overflow. The first
route of run 8 had 9,844 overflows, all in the band between x = 100 and
300 um. The trial route (``flow/groute.tcl``, M2 to M7, the platform's 0.25
derating on every layer, which gives run 8's derated resources within
0.1%) was
run again on a repeat of run 9 with 10 rip-up iterations instead of the
default 50, and gave the same picture::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              829882        392116           47.25%             5 /  0 / 1389
    M4              845171        365921           43.30%             6 /  1 / 5807
    M6              556449        202179           36.33%             6 /  0 / 2213
    M7              540850          9991            1.85%             0 /  1 /  2
    Total          4695464       1621798           34.54%            20 /  5 / 9438

    groute: reported overflow at x = 125 to 150 um:    991
    groute: reported overflow at x = 175 to 200 um:   1866
    groute: reported overflow at x = 200 to 225 um:   2422
    groute: reported overflow at x = 250 to 275 um:   4157

The overflowing cells stand in the strips above and below SRAMs 1, 2 and 3
(x = 128, 197 and 265 um), whose layout blocks M1 to M4.

Cause
-----

The pins were the main cause. ``place_south_pins`` spread all 2,351 pins at
0.192 um from the west corner, so they ended at x = 452 um, and every group
east of channel 0 sat west of its partition: channel 3's 154 pins at 90 to
119 um under a partition at 210 to 276 um, and the request pins of ports 0
to 3 at 119 to 204 um, up to 130 um west of the crossbar region at 252 to
303 um. Each of these wires ran along the band through the hot spot, on top
of the grant buses of channels 0 to 3. In run 9 about 1,430 nets had pins
on both sides of x = 200 um. Over an SRAM only M6, and M4 in the 13 um
above it, run along the band, and SRAMs 1 to 3 sit in the hot spot.

M7 was almost unused because it is vertical. No layer adjustment can move
wires along the band onto it, and M8 carries only power, so the fix is to
take wires out of the band.

Fixes
-----

Run 10 changed the top floorplan only:

* Each channel group is spread under its own partition, beside its SRAM,
  at 0.336 um against the partition's 0.432 um, so the command and tag pins
  come out close under the partition's.
* The centre group is placed at 0.096 um (every second M5 track), 107 um
  wide, at the middle of the die. Groups 3 and 4 are squeezed beside it
  at 0.096 um, under SRAMs 3 and 4.
* The SRAMs of channels 0 to 3 are placed MY at the west end of their
  partitions, those of 4 to 7 R0 at the east end, so that no grant bus
  crosses its own SRAM and SRAMs 3 and 4 stay out of the crossbar region.
* The crossbar region spans the centre group, so that each port stage can
  sit over its own pins.

In run 10 about 790 nets had pins on both sides of x = 200 um. Run 11 sized the band from
the free core as ``scripts/check_floorplan`` defines it. The sum had used the
die, which counted the core margins and the strips' outer parts as free, so
53% by the formula was 55.2% by the check. The band went from 47.5 to
49.7 um. The wires along the band need no height of their own: the busiest
SRAM (channel 3's) is crossed by the grant and return wires of channels 0 to
2, 3 x 84, and M6 alone gives about 330 usable tracks at the band's minimum
height of 32.4 um.

Results
-------

Timing is at SS at placement, and at global route with the routed
parasitic estimate. Runtimes are wall-clock with 6 threads, run 10's
placement beside other jobs. Two earlier routes of the repeat with the
default 50 iterations left no figures: the first stopped on a fault of the
script (since mended) after 95 minutes, and the second was ended from
outside in its 47th iteration.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9 (repeat)
     - run 10
     - run 11
   * - die (um)
     - 555.0 x 232.7
     - 555.0 x 232.7
     - 555.0 x 234.9
   * - utilization beside the partitions
     - 55.5%
     - 55.2%
     - 53.1%
   * - placed cells, cell area (um2)
     - 102,342, 13,369
     - 101,250, 13,286
     - 101,894, 13,334
   * - fclk WNS at placement (ps)
     - -3.1
     - -9.7
     - -7.8
   * - pclk0 to pclk7, rclk at placement
     - met
     - met
     - met
   * - overflow M2 / M4 / M6 / total
     - 1,389 / 5,807 / 2,213 / 9,438
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
   * - usage M2 / M4 / M6 / M7
     - 47.3 / 43.3 / 36.3 / 1.9%
     - 43.0 / 31.2 / 32.6 / 1.5%
     - 40.6 / 30.6 / 29.6 / 2.1%
   * - fclk WNS at global route (ps)
     - -176.5
     - -80.3
     - -72.5
   * - placement, global route (s)
     - 826, 289 (10 iterations)
     - 949, 62
     - 529, 69

In the congestion picture of run 11 (``groute_congestion.png`` beside its
database) the routing cells at 95% or more lie in the crossbar's own wiring
between x = 250 and 300 um (about 400 cells) and in a few dozen cells near
SRAMs 2 and 5. None is over 100%.

The worst fclk paths at both stages lie inside one slice, in the release
search of run 9's record (``release_data_slot`` to ``release_found_index``
of slice 1, -72.5 ps at global route in run 11), and not on the band's long
wires. At global route they miss the 5% goal, which holds only at placement.

Neither the clock tree nor detailed routing was run. Pin access is
therefore unchecked where a pin lies within one track of an M5 strap (144 of
2,351 pins in run 11) or under SRAMs 3 and 4.
