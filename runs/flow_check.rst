Flow check of the placed partition
==================================

``scripts/check_flow.tcl`` reads a placed level and its constraints in one
mode, makes every object query of the constraints fail when it matches
nothing, and then checks for unconstrained endpoints, legal placement, the
macros (fixed, inside the core, on the grid, apart) and the supply pins.

Its first run on the partition's run 5 database found the repair buffers
without supplies::

    ....  place10412/VDD not on a POWER net
    MISS  7818 supply pins not on a supply net
    check_flow: hbmc_chan FAILED: 7818 supply pins not on a supply net

The placement script added its buffers after the power grid's
``global_connect`` and never connected them. It now runs ``global_connect``
after detailed placement, and the check passes in both modes on that
database after the reconnection.

With ``tests/cases/unmatched_port.sdc``, which adds a constraint on a port
that does not exist, the check fails as it must::

    MISS  constraints: Error: unmatched_port.sdc, 3 get_ports line_unknown matches nothing

CI runs this negative case at every landing.
