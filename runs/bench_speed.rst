Bench speed and the clock gates
===============================

The first build of the top-level bench on the whole RTL ran at 314 ns of
simulated time per second (``+test=workload``: 10 us in 32.6 s). Twelve runs
of that length take about six minutes, against the 40 s that the sign-off
bench, its gate-level runs and its mutants assume::

    - Verilator: $finish at 10us; walltime 32.593 s; speed 314.057 ns/s

At that time the RTL held 2,413 instances of ``hbmc_clock_gate`` after
elaboration, each a latch and an AND that make a derived clock. Two scratch
builds of the same bench showed where the time went:

.. list-table::
   :header-rows: 1

   * - clock gate model
     - speed (us per s)
   * - latch and AND, as in the RTL
     - 0.31
   * - flop on the falling edge and AND
     - 0.33
   * - gate removed (function changed, speed only)
     - 1.77

The derived clocks, not the latch, cost the time. The RTL now writes each
register group as flops with one named enable, and synthesis puts the gates
back: Yosys ``clockgate`` gives each group of four or more flops with a
common enable one ``hbmc_clock_gate``, whose test enable is connected to
``scan_en``, and maps it to ``ICGx1_ASAP7_75t_R``. The change was checked
cycle by cycle against the previous RTL over 20,000 random cycles per module
with resets pulsed at random (0 mismatches in 13 modules; a broken copy gave
10,402), and the unit benches pass. The partition keeps 151 gates at
``QUEUE_DEPTH`` 24.

After the change the twelve runs take 27.4 s together.
