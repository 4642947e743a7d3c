Top placement, run 4
====================

The first placement of ``hbmc`` used the partition's abstract from run 3,
ideal clocks and a die of 593.0 x 241.9 um (2.45:1), scaled from the plan's
455 x 185 um because both levels came out about twice the planned area. Every
pclk and rclk path was met. fclk missed by 140.7 ps with 835 failing
endpoints. The floorplan check passed (55.0% of the area beside the
partitions, channels of 3.13 um, every pin on the south edge).

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - arrival (ps)
     - from
     - to
   * - -140.7
     - 1031.6
     - ``g_slice[0].u_slice.chan_open_reg/QN``
     - ``u_xbar.g_chan[0].spent_reg/D``
   * - -136.3
     - 1026.9
     - ``g_slice[7].u_slice.chan_open_reg/QN``
     - ``u_xbar.g_chan[7].grant_kind_q[2]_reg/D``
   * - -21.4
     - 516.1
     - ``u_reset_fclk.stage2_reg/QN``
     - ``rel7_valid`` (output)

All but four of the 93 kinds of failing path started at a join slice's
``chan_open`` register, under its partition, and ended in the crossbar's
grant logic at the centre, about 270 um away: the signal crossed the band and
then fed the grant decision in the same cycle. The crossbar now registers
each slice's channel state at the centre. A channel then opens and closes one
cycle later at the crossbar, which the slice covers, because it aborts a line
that meets a pclk reset on its own and the partition takes lines while it is
merely disabled. The slice's replay request reaches the same grant decision
from as far away, so it is registered at the centre too. The slice now holds
the request until it sees the grant, and the crossbar ignores it for the two
cycles in which it is still up after a replay grant.

The second kind is the fclk reset synchronizer at the centre gating
``rel7_valid`` 270 um away (-21.4 ps, inside the 5% goal of -47 ps). The top
has not been placed again since the change; its figures in the README are
those of run 4.

Top, runs 5 to 7 (failed)
-------------------------

Run 5 placed the top's RTL of that time (102,037 synthesized cells).
``repair_timing`` brought fclk to +0.04 ps, but detailed placement failed on
one flop::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  event_write_slot\[4\]_reg
    [ERROR DPL-0036] Detailed placement failed.

Global placement had left it in the strips beside or between the
partitions, whose rows the 2 um halos cut away, and no row lay within the
legalizer's reach. A placement blockage over everything above the band fixed
that, but in run 6 ``check_placement`` failed on 2,896 taps and end caps that
``tapcell`` had put in the blocked strips, and in run 7 on four cells
(``DPL-0004 Placed in rows check failed (4)``). Removing the rows above the
band before ``tapcell`` is the fix. None of these runs produced a database.

Top, run 8
----------

Run 8 placed the top with the channel state registered at the crossbar and
the rows above the band removed before ``tapcell``. It is the first top
placement within the 5% goal, and the floorplan check passes on it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 8
   * - fclk WNS / TNS
     - -140.7 / -49,534 ps
     - -1.3 / -2.4 ps
   * - pclk0 to pclk7, rclk
     - met
     - met
   * - placed cells
     - 97,749
     - 101,179
   * - cell area
     - 12,864 um2
     - 13,262 um2
   * - die
     - 593.0 x 241.9 um
     - 555.0 x 232.7 um
   * - utilization beside the partitions
     - 55.0%
     - 55.1%
   * - SLVT
     - 0.8%
     - 0.5%

Run 9 repeated run 8 on the RTL with the registered replay request (commit
dcd3377) and the same flow: fclk -3.1 ps (TNS -12.7 ps, 10 endpoints), every
pclk and rclk met, 102,342 placed cells, 13,369 um2, 55.5% beside the
partitions, SLVT 0.4%. The floorplan check passes on it. Its global route has
not been run. Its failing paths are no longer in the crossbar but in the
slices' release search, whose round-robin start was added for the pclk reset
case::

    -3.1  894  g_slice[4].u_slice.release_last[1]_reg -> release_found_index[2]_reg

A first global route of run 8 (M1 to M7 for signals) finished with
congestion, against the plan's finding R4, which asks for none::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              830060        396457           47.76%             5 /  1 / 1695
    M4              845155        372630           44.09%             7 /  0 / 5962
    M6              556449        197089           35.42%             5 /  0 / 2132
    Total          4695618       1608507           34.26%            18 /  7 / 9844

Usage is only 34% overall, so the overflow sits in hot spots: all of it lies
in the band between x = 100 and 300 um, where the granted lines run west from
the crossbar to the slices. The band's horizontal tracks run out while
vertical M7 is almost unused, as the plan's review foresaw for the buses
across the SRAMs. Nothing beyond this first look has been tried.
