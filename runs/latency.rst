Fixed latencies (bench run B3)
==============================

The requirements fix two latencies: a request is in its partition's input
queue within five fclk cycles of acceptance, and the command pick completes
in one pclk cycle, so that row hits issue back to back. Neither can be seen
at the top's ports, so the latency bench (``tb/unit/hbmc_latency_tb.sv``,
``make unit-latency``) runs the top-level testbench with probes on each
partition's input queue write (``u_queue.write_fire``) and command queue
writes (``enq_fire``), and checks both against the request pipeline and the
partition pipeline of the specification. The sign-off bench works through
the ports alone and prints neither figure.

Run B3 is ``tb/unit/run_latency.sh`` at the commit that added the latency
bench (4 of 4 runs passed, 8.5 s for the runs after the build).

Request into its input queue
----------------------------

A request granted at once (its notice three edges after acceptance) must be
written at exactly edge 5, and every request at most three edges after its
grant. The bench takes the grant as the edge before ``alloc_valid`` rises,
so a notice that waited behind another of its port counts one edge less.

.. list-table::
   :header-rows: 1

   * - run
     - granted at once, written at edge 5
     - worst after the grant
     - worst after acceptance
   * - workload
     - 7,205 of 7,205
     - 3
     - 42
   * - contention
     - 572 of 572
     - 3
     - 62
   * - pick
     - 2,894 of 2,894
     - 3
     - 339
   * - random, seed 1
     - 2,822 of 2,822
     - 3
     - 87

When ports 0, 1 and 2 send to one channel at one edge, the contention run
reads 30 lines at each of 5, 6 and 7 edges after acceptance, the case that
the specification gives. A request that waits behind others for its
channel's slots or credit is queued later from acceptance, as the
specification allows.

Command pick
------------

A half written into its command queue at edge *n* as a row hit whose column
command the DRAM timers allow at once issued at edge *n* + 2 in every case
measured (796 halves in the workload run, 275 in contention, 586 in pick).
Its row-hit and bank-ready bits are registered at *n* + 1, and the pick
takes the next cycle (Specification, Partition pipeline). Of the resident
row hits that were ready behind a column command to another bank group in
the same direction, every one issued at the next edge unless a refresh held
its bank:

.. list-table::
   :header-rows: 1

   * - run
     - ready behind a column to another group
     - issued at the next edge
     - held by a refresh
   * - workload
     - 394
     - 366
     - 28
   * - contention
     - 2,308
     - 2,308
     - 0
   * - pick
     - 116
     - 104
     - 12

The random run has no pick-latency samples, because random addresses
seldom hit a row that is open when their half is written.

Both checks were made to fail once on a bad input, from copies of the bench
outside the repository: with 4 edges expected at once and 2 after the
grant, the contention run stopped with 30 errors; with halves written at
the previous edge included in the back-to-back check, pick and workload
failed with 14 and 16 errors.

The requirement reads the pick as one pclk cycle including the row compare
and the timer check. In this design those are made in the cycle before the
select, for every resident entry at every edge, so the rate is one command
per cycle and a new entry issues two edges after its write.
