# Komatiite-HBMC

.PHONY: all
all: place

include flow/flow.mk
include tb/tests.mk

# Flow checks of every landing: the partition placed and held to its
# constraints, floorplan and scan targets, and the early sign-off of both
# levels (the top from its synthesized netlist). The flow check runs in
# functional mode only: with scan_en held at 1, OpenSTA passes no clock
# through an ICG, so shift mode is judged by the early sign-off instead.
.PHONY: ci-flow
ci-flow: place-hbmc_chan abstract-hbmc_chan synth-hbmc
	LEVEL=hbmc_chan MODE=func $(OPENROAD) scripts/check_flow.tcl
	@echo "ci-flow: the flow check must fail on a constraint that matches nothing"
	@if LEVEL=hbmc_chan SDC=tests/cases/unmatched_port.sdc $(OPENROAD) scripts/check_flow.tcl > build/hbmc_chan/check_flow_bad.log 2>&1; then \
		echo "ci-flow: the flow check passed a bad constraint file"; exit 1; \
	else \
		grep "matches nothing" build/hbmc_chan/check_flow_bad.log; \
	fi
	LEVEL=hbmc_chan $(OPENROAD) scripts/check_floorplan.tcl
	signoff run signoff/hbmc_chan.toml --early build/hbmc_chan/3_place.odb
	signoff run signoff/hbmc.toml --early build/hbmc/1_synth.v
