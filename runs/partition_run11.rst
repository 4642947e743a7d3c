Partition runs 11 and 12: shift mode timed as the sign-off times it
===================================================================

Partition run 10 missed hold in shift mode by 2.6 ps at FF on two scan
inputs, ``scan_in1`` to ``reg_rdata[7]_reg/SI`` and ``scan_in3`` to
``g_pc[0].u_sched.u_queue.g_entry[19].pred[1]_reg/SI``, both flops behind
clock gates. Runs 11 and 12 take the same RTL, synthesis, floorplan,
placement and scan databases (their stamps were valid) through the tree
stage and everything after it again, with the flow changed as below.

Cause
-----

Two faults of the flow's sessions, each read on run 10's routed database
with its SPEF at FF (``build/dbg11``):

- OpenSTA passes no clock through an ICG whose SE is held at 1, and the
  shift SDC holds ``scan_en`` at 1. The flow's shift-mode hold repair
  therefore timed no register behind a clock gate; with the case analysis
  the two paths read as unconstrained. The sign-off times them.
- The SDC picks the register that its port budgets count from
  (``at_mean_arrival``) when it is read. The sign-off reads its extraction
  first. The flow's sessions read the SDC first and the parasitics after,
  so their reference register was picked on unloaded wires.

.. list-table::
   :header-rows: 1

   * - session on run 10's routed database, FF
     - reference register's sclk arrival
     - ``scan_in1`` to ``reg_rdata[7]_reg/SI``
   * - the sign-off (``build/signoff/chan_run10``)
     - 155.4 ps (``g_pc[1].u_sched.entry_slot[78]_reg``)
     - -2.6 ps
   * - ``scan_en`` held, SDC before SPEF
     - n/a
     - unconstrained
   * - ``scan_en`` free, SDC before SPEF
     - 162.9 ps
     - +4.9 ps
   * - ``scan_en`` free, SPEF before SDC
     - 155.4 ps (the sign-off's register)
     - -2.6 ps (``scan_in3``: -2.5 ps), the sign-off's figures

On run 10's tree database with the placement estimate, read the second way,
the two paths had +13.3 and +12.0 ps: they lost about 15 ps from the
estimate to the extraction (the estimate counts their short wires from the
pin slower, and the capture flops' clock came 5.5 ps later once routed).

Changes to the flow (f51b141, b5d8d2c)
--------------------------------------

- ``flow/shift_sdc.tcl`` writes the flow's copy of the shift SDC without
  the case analysis on ``scan_en``; ``flow/hold_shift.tcl`` and the new
  report ``flow/eco_shift.tcl`` read it. The sign-off reads the committed
  SDC, which holds ``scan_en`` at 1. With ``scan_en`` free, the SDC's false
  paths to the scan flops' D pins still cut the functional captures.
- Each session that reads an SDC after the tree (``cts.tcl``, ``grt.tcl``,
  ``hold_shift.tcl``, ``eco_vt.tcl``, ``eco_apply.tcl``) estimates or reads
  the parasitics first.
- ``flow/hold_shift.tcl`` gives the partition's scan inputs their delay at
  the pin with a 25 ps margin (``place_input_hold_cells`` of
  ``flow/input_hold.tcl``), for the 15 ps that they lost to the extraction.
- Run 11 showed that ``global_connect`` skips a cell marked do-not-touch
  (``[WARNING ODB-0383]``): the three scan-input delay cells reached the
  sign-off on no supply net. ``flow/input_hold.tcl`` now ties each cell's
  VDD and VSS pins before it marks the cell (b5d8d2c). A session on run
  11's final database confirmed the cause: ``global_connect`` left the
  three cells unconnected, and connected them once their mark was cleared.

Run 11
------

``make views-hbmc_chan NUM_THREADS=12`` (``build/logs/s21/chan11.sh``),
then ``signoff run signoff/hbmc_chan.toml -j 6 --record``
(``build/signoff/chan_run11``).

- Tree stage (661 s): every clock met setup and hold after the tree, 431
  hold cells in functional mode, as in run 10. The shift-mode session now
  read a worst hold of -14.0 ps before its repair (run 10's session, with
  ``scan_en`` held, saw none of it). ``input_hold``: 3 of 6 scan inputs under
  25 ps, worst +13.5 ps, one HB1xp67 each; the repair added one more hold
  cell, and the stage ended at +5.0 ps.
- Global route (332 s): 0 overflow, 38.81% usage, 456,398 um; before its
  repair pclk -25.1 ps setup and -11.9 ps hold, after it every clock met.
- Detailed route (4,177 s, 12 threads): 25,143, 5,211, 4,057, 234, 20 and
  0 violations after iterations 0 to 5 (run 10: nine iterations, 4,988 s).
- ECO: 2 hold swaps on pclk (-1.3 ps before), every clock met; the new
  shift-mode report reads hold +2.1 ps at SS and FF (``eco_shift``).
- Sign-off: ``SIGNOFF FAIL hbmc_chan (not signed off): 24 passed; failed:
  grid, ir, slack``. ``grid``: 6 supply pins on no net, those of the three
  scan-input delay cells; ``ir`` could not count their current; ``slack``
  failed only on its pending row, since nothing failed under it any more:
  hold in shift mode +16.7 / +8.5 / +2.1 ps at SS / TT / FF, output hold
  in shift mode +9.2 ps at FF, setup +1.8 ps at SS, functional hold +2.1
  ps at FF. Every other check passed.
- The project's checks on its routed netlist and database
  (``build/logs/s21/checks11.sh``): four-state reset check, scan flush of
  the six chains, scan enable, layout figures and pin list pass; the layout
  figures fail on the 100 ps insertion limit, as they must.

Run 12
------

Run 12 is run 11 with the supply fix, from the tree stage again
(``build/logs/s21/chan12.sh``, the same commands,
``build/signoff/chan_run12``).

- Tree stage (637 s): the same figures as run 11 (431 functional hold
  cells, -14.0 ps in shift mode before the repair, 3 scan-input delay
  cells, 4 shift-mode hold cells in all, +5.0 ps after).
- Detailed route (4,146 s, 12 threads): 0 violations after six iterations,
  the course of run 11.
- ECO: 2 swaps, every clock met in the functional mode; shift-mode hold met
  on the ECO's extraction (``eco_shift``).
- Sign-off (``build/signoff/chan_run12``, about 24 minutes)::

    SIGNOFF PASS hbmc_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

  with setup +1.8 ps at SS, functional hold +2.1 ps at FF, hold in shift
  mode +16.7 / +8.5 / +2.1 ps at SS / TT / FF (the worst a scan hop inside
  the bank state; the scan inputs are no longer among the worst), output
  hold in shift mode +9.2 ps at FF, IR drop 0.20% on VDD and 0.27% on VSS,
  every supply pin on its net. ``--record`` wrote its figures to
  ``runs/signoff.csv``.
- Setup at SS has 1.8 ps left (run 10: 5.9 ps), on
  ``cmd_row_op[0]_reg`` to ``g_pc[0].u_sched.entry_ordered[7]_reg/D``. Flat
  timing at the top, where a block's hold can read a few picoseconds worse,
  has not been run on these views.
- The project's checks on its routed netlist and database were run again
  (``build/logs/s21/checks12.log``); see the README for their result.
