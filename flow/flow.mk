# Flow targets for the partition and the top

NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export NUM_THREADS FLOW_HOME
export TMPDIR ?= /tmp

OPENROAD = openroad -no_init -threads $(NUM_THREADS) -exit
YOSYS = yosys -c

RTL_hbmc_chan = $(wildcard rtl/common/*.sv rtl/chan/*.sv)
RTL_hbmc = $(RTL_hbmc_chan) $(wildcard rtl/top/*.sv)
SDC_hbmc_chan = constraints/hbmc_chan.func.sdc
SDC_hbmc = constraints/hbmc.func.sdc
# The top places with the partition's views: the abstract from its placement
# (CI) or the views of its routed layout (CHAN_VIEWS=build/hbmc_chan/views)
CHAN_VIEWS ?= build/hbmc_chan/abstract
export CHAN_VIEWS
ABSTRACT_VIEWS = $(CHAN_VIEWS)/hbmc_chan.lef $(CHAN_VIEWS)/hbmc_chan_SS.lib $(CHAN_VIEWS)/hbmc_chan_FF.lib
FLOOR_hbmc_chan =
FLOOR_hbmc = $(ABSTRACT_VIEWS)

# A stage runs again only when the content of its inputs has changed. The
# stamp holds the hash of every input file, so a touched but unchanged file
# does not count. Arguments: level, stage, output, inputs, command.
define stage
	@mkdir -p build/$(1)
	@hash=$$(sha256sum $(sort $(4)) | sha256sum | cut -d' ' -f1); \
	stamp=build/$(1)/$(2).stamp; \
	if [ -f build/$(1)/$(3) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
		echo "$(2)-$(1): inputs unchanged, kept build/$(1)/$(3)"; \
	else \
		echo "$(2)-$(1): running, log in build/$(1)/$(2).log"; \
		rm -f $$stamp; \
		start=$$(date +%s); \
		if (export LEVEL=$(1); $(5)) > build/$(1)/$(2).log 2>&1; then \
			echo $$hash > $$stamp; \
			echo "$(2)-$(1): done in $$(( $$(date +%s) - start )) s"; \
		else \
			echo "$(2)-$(1): FAILED, see build/$(1)/$(2).log"; tail -20 build/$(1)/$(2).log; exit 1; \
		fi; \
	fi
endef

.PHONY: place
place: place-hbmc_chan place-hbmc

.PHONY: synth-hbmc_chan synth-hbmc
synth-hbmc_chan synth-hbmc: synth-%:
	$(call stage,$*,synth,1_synth.v,$(RTL_$*) flow/synth.tcl,$(YOSYS) flow/synth.tcl)

.PHONY: floorplan-hbmc_chan floorplan-hbmc
floorplan-hbmc_chan: synth-hbmc_chan
CHAN_VIEWS_STAGE = $(if $(findstring abstract_cts,$(CHAN_VIEWS)),abstract_cts-hbmc_chan,$(if $(findstring views,$(CHAN_VIEWS)),views-hbmc_chan,abstract-hbmc_chan))
floorplan-hbmc: synth-hbmc $(CHAN_VIEWS_STAGE)
floorplan-hbmc_chan floorplan-hbmc: floorplan-%:
	$(call stage,$*,floorplan,2_1_floorplan.odb,build/$*/1_synth.v $(SDC_$*) $(FLOOR_$*) flow/views.tcl flow/floorplan.tcl,$(OPENROAD) flow/floorplan.tcl)

.PHONY: pdn-hbmc_chan pdn-hbmc
pdn-hbmc_chan pdn-hbmc: pdn-%: floorplan-%
	$(call stage,$*,pdn,2_2_pdn.odb,build/$*/2_1_floorplan.odb flow/pdn.tcl,$(OPENROAD) flow/pdn.tcl)

.PHONY: place-hbmc_chan place-hbmc
place-hbmc_chan place-hbmc: place-%: pdn-%
	$(call stage,$*,place,3_place.odb,build/$*/2_2_pdn.odb $(SDC_$*) $(FLOOR_$*) flow/views.tcl flow/place.tcl flow/xbar_centre.tcl,$(OPENROAD) flow/place.tcl)

# Partition views for the top, one session per corner
.PHONY: abstract-hbmc_chan
abstract-hbmc_chan: place-hbmc_chan
	$(call stage,hbmc_chan,abstract,abstract/hbmc_chan_SS.lib,build/hbmc_chan/3_place.odb $(SDC_hbmc_chan) flow/views.tcl flow/abstract.tcl,\
		for corner in SS TT FF; do CORNER=$$corner $(OPENROAD) flow/abstract.tcl || exit 1; done)

# Partition views from its clock tree, so that the top can start before the
# partition is routed
.PHONY: abstract_cts-hbmc_chan
abstract_cts-hbmc_chan: cts-hbmc_chan
	$(call stage,hbmc_chan,abstract_cts,abstract_cts/hbmc_chan_SS.lib,build/hbmc_chan/4_cts.odb $(SDC_hbmc_chan) flow/views.tcl flow/abstract.tcl,\
		for corner in SS TT FF; do ABSTRACT_DB=build/hbmc_chan/4_cts.odb ABSTRACT_DIR=build/hbmc_chan/abstract_cts CORNER=$$corner $(OPENROAD) flow/abstract.tcl || exit 1; done)

# Floorplan and scan targets on each placed level
.PHONY: check-floorplan
check-floorplan: place
	LEVEL=hbmc_chan $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=hbmc $(OPENROAD) scripts/check_floorplan.tcl

# Scan stitching, clock trees, routing and the final database
STAGE_TCL = flow/views.tcl flow/report.tcl

.PHONY: scan-hbmc_chan scan-hbmc
scan-hbmc_chan scan-hbmc: scan-%: place-%
	$(call stage,$*,scan,4_1_scan.odb,build/$*/3_place.odb $(SDC_$*) $(FLOOR_$*) $(STAGE_TCL) flow/scan.tcl,$(OPENROAD) flow/scan.tcl)

.PHONY: cts-hbmc_chan cts-hbmc
cts-hbmc_chan cts-hbmc: cts-%: scan-%
	$(call stage,$*,cts,4_cts.odb,build/$*/4_1_scan.odb $(SDC_$*) $(FLOOR_$*) $(STAGE_TCL) flow/cts.tcl flow/input_hold.tcl flow/split_gates.tcl flow/clock_trunk.tcl flow/scan_order.tcl flow/hold_shift.tcl flow/shift_sdc.tcl constraints/$*.shift.sdc,\
		CORNERS="SS TT FF" $(OPENROAD) flow/cts.tcl && CORNERS="SS TT FF" $(OPENROAD) flow/hold_shift.tcl)

# Global route and its repair: in one process for the partition, in two
# stages with a database between them at the top (see flow/grt.tcl)
GRT_INPUTS = $(SDC_$*) $(FLOOR_$*) $(STAGE_TCL) flow/grt.tcl flow/clock_trunk.tcl flow/clock_pins.tcl
.PHONY: grt-hbmc_chan grt_repair-hbmc grt-hbmc
grt-hbmc_chan: grt-%: cts-%
	$(call stage,$*,grt,5_1_grt.odb,build/$*/4_cts.odb $(GRT_INPUTS),CORNERS="SS TT FF" $(OPENROAD) flow/grt.tcl)
grt_repair-hbmc: grt_repair-%: cts-%
	$(call stage,$*,grt_repair,5_1_grt_repaired.odb,build/$*/4_cts.odb $(GRT_INPUTS),GRT_STEP=repair CORNERS="SS TT FF" $(OPENROAD) flow/grt.tcl)
grt-hbmc: grt-%: grt_repair-%
	$(call stage,$*,grt,5_1_grt.odb,build/$*/5_1_grt_repaired.odb $(GRT_INPUTS) flow/grt_layers.tcl,GRT_STEP=route CORNERS="SS TT FF" $(OPENROAD) flow/grt.tcl)

.PHONY: route-hbmc_chan route-hbmc
route-hbmc_chan route-hbmc: route-%: grt-%
	$(call stage,$*,route,5_3_fill.odb,build/$*/5_1_grt.odb $(FLOOR_$*) $(STAGE_TCL) flow/droute.tcl,$(OPENROAD) flow/droute.tcl)

.PHONY: eco-hbmc_chan eco-hbmc
eco-hbmc_chan eco-hbmc: eco-%: route-%
	$(call stage,$*,eco,5_4_eco.odb,build/$*/5_3_fill.odb $(SDC_$*) constraints/$*.shift.sdc $(FLOOR_$*) $(STAGE_TCL) flow/eco_vt.tcl flow/eco_hold.tcl flow/eco_apply.tcl flow/eco_shift.tcl flow/shift_sdc.tcl,\
		CORNERS="SS FF" $(OPENROAD) flow/eco_vt.tcl && CORNERS="SS FF" $(OPENROAD) flow/eco_apply.tcl && CORNERS="SS FF" $(OPENROAD) flow/eco_shift.tcl)

.PHONY: final-hbmc_chan final-hbmc
final-hbmc_chan final-hbmc: final-%: eco-%
	$(call stage,$*,final,6_final.gds,build/$*/5_4_eco.odb $(SDC_$*) $(FLOOR_$*) $(STAGE_TCL) flow/final.tcl flow/gds.py $(GDS_$*),\
		$(OPENROAD) flow/final.tcl && klayout -zz -r flow/gds.py)
GDS_hbmc = build/hbmc_chan/6_final.gds

# Hand-off views of each routed level, one session per corner
.PHONY: views-hbmc_chan views-hbmc
views-hbmc_chan views-hbmc: views-%: final-%
	$(call stage,$*,views,views/$*_SS.lib,build/$*/6_final.odb build/$*/6_final.spef build/$*/6_final.def build/$*/6_final.gds constraints/$*.func.sdc constraints/$*.shift.sdc $(FLOOR_$*) flow/views.tcl flow/handoff.tcl,\
		for corner in SS TT FF; do CORNER=$$corner $(OPENROAD) flow/handoff.tcl || exit 1; done)
