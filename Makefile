# Komatiite-HBMC

.PHONY: all
all: place

include flow/flow.mk
include tb/tests.mk

# Flow checks of every landing: the partition placed, its chains stitched, and
# held to its constraints, floorplan and scan targets, and the early sign-off of both
# levels (the top from its synthesized netlist). The flow check runs in
# functional mode only: with scan_en held at 1, OpenSTA passes no clock
# through an ICG, so shift mode is judged by the early sign-off instead.
.PHONY: ci-flow
ci-flow: scan-hbmc_chan abstract-hbmc_chan synth-hbmc
	LEVEL=hbmc_chan MODE=func $(OPENROAD) scripts/check_flow.tcl
	@echo "ci-flow: the flow check must fail on a constraint that matches nothing"
	@if LEVEL=hbmc_chan SDC=tests/cases/unmatched_port.sdc $(OPENROAD) scripts/check_flow.tcl > build/hbmc_chan/check_flow_bad.log 2>&1; then \
		echo "ci-flow: the flow check passed a bad constraint file"; exit 1; \
	else \
		grep "matches nothing" build/hbmc_chan/check_flow_bad.log; \
	fi
	LEVEL=hbmc_chan DB=build/hbmc_chan/4_1_scan.odb REQUIRE_CHAINS=1 $(OPENROAD) scripts/check_floorplan.tcl
	@echo "ci-flow: the floorplan check must fail on a placement without chains"
	@if LEVEL=hbmc_chan REQUIRE_CHAINS=1 $(OPENROAD) scripts/check_floorplan.tcl > build/hbmc_chan/check_floorplan_bad.log 2>&1; then \
		echo "ci-flow: the floorplan check passed unstitched chains"; exit 1; \
	else \
		grep "chains are not stitched" build/hbmc_chan/check_floorplan_bad.log; \
	fi
	signoff run signoff/hbmc_chan.toml --early build/hbmc_chan/3_place.odb
	signoff run signoff/hbmc.toml -D chan_views=build/hbmc_chan/abstract --early build/hbmc/1_synth.v

# Full build and sign-off of both levels, outside CI: the partition to GDS and
# its views, the top on those views to GDS, then the sign-off of each level
# and the project's own checks
.PHONY: signoff layout
layout:
	$(MAKE) views-hbmc_chan
	$(MAKE) views-hbmc CHAN_VIEWS=build/hbmc_chan/views

# Every step runs, and the target fails when either level's sign-off or the
# project's checks fail
signoff: layout
	status=0; \
	signoff run signoff/hbmc_chan.toml || status=1; \
	python3 scripts/power_sources.py build/hbmc/6_final.def signoff/hbmc.power.toml || status=1; \
	signoff run signoff/hbmc.toml || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# Pictures of a level from one of its databases: cells by unit with the
# worst setup paths, global-route congestion and the clock tree by arrival
# (make pictures LEVEL=hbmc_chan DB=build/hbmc_chan/5_1_grt.odb RUN="run 9")
.PHONY: pictures
# openroad returns 0 after the script's own exit 1, so the tables are drawn
# only once the data step has printed its last line
pictures:
	mkdir -p $(OUT)
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -threads $(NUM_THREADS) -exit scripts/picture_data.tcl > $(OUT)/picture_data.log 2>&1; \
	  status=$$?; cat $(OUT)/picture_data.log; [ $$status -eq 0 ] && grep -q '^picture_data: .* done, tables in' $(OUT)/picture_data.log
	python3 scripts/draw_pictures.py $(OUT) build/pictures $(NAME)

# The project's own checks on the routed levels
.PHONY: checks
checks:
	bash scripts/checks.sh
