Integration notes
=================

``hbmc`` is delivered as one hardened block that contains its eight channel
partitions and eight SRAMs. Every pin is on its long south edge, and the
block is placed with that edge against the data-path block. Its outline is
given in Specification, section Floorplan. The ports and registers are
specified in Interface, and the design in Specification.

Pins
----

The pins are in nine groups along the south edge, in the data-path block's
port order. Channel groups 0 to 3 run west to east, then the centre group,
then channel groups 4 to 7. Each channel group sits under its own partition,
and the centre group sits under the crossbar at the middle of the die.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - pins
   * - channel *c* (eight groups)
     - ``rel<c>_``, ``cmd<c>_``, ``tag<c>_``, ``ecc<c>_``, ``pclk<c>``,
       ``rst_pclk<c>_n``
     - 152 each
   * - centre
     - ``req0_`` to ``req7_``, ``ring_in_``, ``ring_out_``, ``fclk``,
       ``rclk``, ``sclk``, ``rst_fclk_n``, ``rst_rclk_n``, ``test_mode``,
       ``scan_en``, ``scan_in0`` to ``scan_in64``, ``scan_out0`` to
       ``scan_out64``
     - 1,111

The block has 2,327 pins. A channel group holds 48 release pins, 70 command
pins, 16 tag pins, 16 ECC pins, its clock and its reset. The centre group
holds 109 pins per request port, 102 ring pins and 130 scan pins.

The pin list of each level is written from its routed DEF by
``scripts/pin_list.py``, as a CSV file and as a table, with one row per pin:
name, direction, edge, layer, the centre of its shape in um, its clock and
its group. The script then checks the list against the port list of the
RTL. Every pin of the top must be on the south edge, with channel groups 0
to 3, the centre group and channel groups 4 to 7 from west to east, and no
pin of a group outside its neighbours. The partition's pins must be on its
south edge in the order that the floorplan places them, except the ring
ports, which run north from the south corners in bit order, ``ring_in_`` on
the west edge and ``ring_out_`` on the east edge. No two pins may overlap.
The check runs in ``make checks`` on both routed levels, and once on a pin
moved out of order (``tests/cases/pin_order_swapped.def``), where it must
fail. The order of the pins inside a group at the top is not checked.

Every interface is timed to the clock named below, with these external
delays.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay
   * - ``req<i>_``, ``rel<c>_``
     - fclk
     - 420 ps in and out
   * - ``cmd<c>_``
     - pclk\ *c*
     - 625 ps out
   * - ``tag<c>_``, ``ecc<c>_``
     - pclk\ *c*
     - 500 ps out and in
   * - ``ring_in_``, ``ring_out_``
     - rclk
     - 2.5 ns in and out
   * - ``scan_in<n>``, ``scan_out<n>``
     - sclk, shift mode
     - 3 ns in and out

Supply
------

The top brings VDD and VSS out as M9 straps over the whole die, as
described in Specification, section Power grid. Feed them through bumps on
the straps, with each rail's bumps at most 50 um apart along x and y, which
is the density of feed points at which the top's IR drop is judged.

Clocks
------

The periods are given in Interface, section Clocks and resets.

.. list-table::
   :header-rows: 1

   * - pin
     - source
   * - ``fclk``
     - the fabric clock of the chip
   * - ``pclk0`` to ``pclk7``
     - the PHY of channel 0 to 7
   * - ``rclk``
     - the register ring clock of the chip
   * - ``sclk``
     - the scan shift clock of the tester

The block needs no phase relation between any two clocks. Each ``pclk<c>``
must be the clock that times channel *c*'s command slots at the PHY, because
``cmd<c>_``, ``tag<c>_`` and ``ecc<c>_`` are timed to it. The insertion delay
of fclk and pclk inside the block is at most 600 ps from the pin, and the
chip's tree must be balanced to the pins with that latency in mind.

Resets
------

Each clock domain has its own active-low reset, to be asserted and held as
given in Interface, section Clocks and resets. At power-up, assert every
reset, start the clocks, and release the resets in any order. Release
``rst_rclk_n`` and the reset of the domain that you program before you start
the bring-up sequence, because a ring access to a register in reset waits
for the reset to end (Interface, section Register ring).

Each reset can also be used alone. The outcome at the ports is specified in
Interface, section Resets. The table gives what you must do afterwards.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what you do afterwards
   * - ``rst_fclk_n``
     - Program the top registers again and set the top's ``ENABLE``. Discard
       the data path's state for the lost requests.
   * - ``rst_pclk<c>_n``
     - Program partition *c* again and set its ``ENABLE``. The channel
       reopens once its drain interval has passed.
   * - ``rst_rclk_n``
     - Repeat the access that was in the ring. Write a register again if its
       write was in flight.

Bring-up
--------

Every register is reached through the ring, as described in Interface,
section Register ring. For example, ``TIMING0`` of partition 3 is at address
0x4001.

After reset, program the block in this order:

1. At the top, write ``REGION_BASE`` and ``CHAN_FOLD``, and ``RETRY_LIMIT``
   and ``DRAIN_CYCLES`` if their defaults do not suit you.
2. In each partition, write ``TIMING0`` to ``TIMING3`` and ``REFRESH`` with
   the values of your DRAM device.
3. In each partition, write ``CTRL`` with ``ENABLE`` and ``REFRESH_EN`` set
   (0x3).
4. At the top, write ``CTRL`` with ``ENABLE`` set (0x1).
5. Read the top's ``STATUS``. It reads 0x00FF when every channel is open and
   none is draining.

The partitions are enabled before the top, so that no request is accepted
while a channel is still closed and none is aborted for that reason. Lines
that arrive while a partition recovers from its reset (Interface, section
Resets) wait in its queues.

Data path
---------

The data-path block holds the data buffers and the ECC, and it must do the
following for the request side to work.

* Match each allocation notice to its request as described in Interface,
  section Allocation notice, and file the request's write data under the
  channel and slot of the notice.
* Drive a write's data to the PHY for the slot and pseudo-channel of each
  write tag.
* Tie the PHY's auto-precharge bit of every column command to 0 (Interface,
  section Command slots).
* Return the ECC status of every read tag as Interface, section Write-issue
  tags and ECC status, requires.
* Take each release on the channel's release port and free the slot's
  buffers then, because the slot is freed at the next edge and can be given
  to a new request at the edge after it. Only a read released with status 0
  (ok) has good data in its buffers.
* Keep ``rel<c>_ready`` high as much as you can (Interface, section Release
  ports).

Scan
----

The block has 65 scan chains, numbered as in Interface, section Scan
chains. Every flop is a scan flop (SDFH), which has only an inverted output,
so each flop passes its bit on inverted, and a bit leaves its chain inverted
when it has passed an odd number of flops. The flow writes the chain list
beside each database. The partition's lengths below are from the chain list
of partition run 13, and the top's come with its layout on the present RTL.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock tree
     - flops each
   * - 0 to 7
     - top
     - fclk
     - pending
   * - 8 to 15
     - top
     - pclk0 to pclk7
     - pending
   * - 16
     - top
     - rclk
     - pending
   * - 17 + 6\ *c*
     - partition *c*
     - fclk
     - 1,174
   * - 18 + 6\ *c* to 21 + 6\ *c*
     - partition *c*
     - pclk\ *c*
     - 1,465
   * - 22 + 6\ *c*
     - partition *c*
     - rclk
     - 102

To shift, set ``test_mode`` and ``scan_en`` to 1 and drive ``sclk``. Hold
every reset pin high while you shift, because ``test_mode`` takes the resets
straight from the pins.

Capture is not defined. The block has no capture constraints, and no
capture timing has been run. An ATPG setup must at least treat the eight
SRAMs as black boxes and mask the flops that they load, mask every flop that
takes data from another clock domain (the first stage of each synchronizer
and the registers behind the Gray-coded FIFO pointers), and mask the reset
synchronizers, which ``test_mode`` bypasses.

Hand-off views
--------------

The views below are handed over for ``hbmc``. The last column gives the state
of each.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - state
   * - GDS
     - layout of the top with the partitions and SRAMs merged
     - pending
   * - LEF
     - abstract with the pins on the south edge and the routing blockages
     - pending
   * - Liberty
     - timing model at the SS, TT and FF corners
     - pending
   * - netlist
     - Verilog of the top and of ``hbmc_chan``
     - pending
   * - SPEF
     - extracted parasitics of each level
     - pending
   * - SDC
     - constraints of the ``func`` and ``shift`` modes
     - pending

Not yet delivered
-----------------

* The top is not laid out on the present RTL, so no view of ``hbmc`` in the
  table above has been released. It has been taken through the clock tree
  (top run 28, figures in Specification, section Measured), and its global
  route and every later stage are open. The last finished layout of the top,
  top run 17, is on the frozen RTL (routed at commit 2fd5308, sign-off
  ``OPEN``), and its figures describe that RTL only. The routed top of run 17
  was built on an older grid.
* The partition ``hbmc_chan`` is signed off on the present RTL. Its views
  come from partition run 13 (RTL of a7a86d6), which reads ``SIGNOFF PASS``
  with 27 checks passed: LEF, Liberty at SS, TT and FF (each written in a
  session of its own, without the input drivers), netlist, SPEF, SDC of both
  modes, DEF and GDS.
* The SRAM has only a typical timing view, so every timing figure that
  involves its pins at the SS or FF corner is an estimate.
* The clock insertion per corner, the slack per port group and the IR drop
  of the top wait for the routed top.
