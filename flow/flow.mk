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
ABSTRACT = build/hbmc_chan/abstract
ABSTRACT_VIEWS = $(ABSTRACT)/hbmc_chan.lef $(ABSTRACT)/hbmc_chan_SS.lib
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
floorplan-hbmc: synth-hbmc abstract-hbmc_chan
floorplan-hbmc_chan floorplan-hbmc: floorplan-%:
	$(call stage,$*,floorplan,2_1_floorplan.odb,build/$*/1_synth.v $(SDC_$*) $(FLOOR_$*) flow/views.tcl flow/floorplan.tcl,$(OPENROAD) flow/floorplan.tcl)

.PHONY: pdn-hbmc_chan pdn-hbmc
pdn-hbmc_chan pdn-hbmc: pdn-%: floorplan-%
	$(call stage,$*,pdn,2_2_pdn.odb,build/$*/2_1_floorplan.odb flow/pdn.tcl,$(OPENROAD) flow/pdn.tcl)

.PHONY: place-hbmc_chan place-hbmc
place-hbmc_chan place-hbmc: place-%: pdn-%
	$(call stage,$*,place,3_place.odb,build/$*/2_2_pdn.odb $(SDC_$*) $(FLOOR_$*) flow/views.tcl flow/place.tcl,$(OPENROAD) flow/place.tcl)

# Partition views for the top, one session per corner
.PHONY: abstract-hbmc_chan
abstract-hbmc_chan: place-hbmc_chan
	$(call stage,hbmc_chan,abstract,abstract/hbmc_chan_SS.lib,build/hbmc_chan/3_place.odb $(SDC_hbmc_chan) flow/views.tcl flow/abstract.tcl,\
		for corner in SS TT FF; do CORNER=$$corner $(OPENROAD) flow/abstract.tcl || exit 1; done)

# Floorplan and scan targets on each placed level
.PHONY: check-floorplan
check-floorplan: place
	LEVEL=hbmc_chan $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=hbmc $(OPENROAD) scripts/check_floorplan.tcl
