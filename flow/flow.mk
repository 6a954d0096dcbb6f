include tools/flow.mk

FLOW_BUILD ?= build/helmsley_p2p
OUTLINE ?=
RTL_FILES ?= rtl/p2p_pkg.sv $(filter-out rtl/p2p_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC ?= constraints/func.sdc
OPENROAD ?= openroad

FLOW_COMMON := flow/settings.tcl flow/load.tcl $(FLOW_SDC)
FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_BUILD)/synth.v FLOW_SDC=$(FLOW_SDC) FLOW_OUTLINE='$(OUTLINE)'
STAGES := 1_floorplan 2_macros 3_pins 4_taps 5_grid 6_scan_swap 7_global_place 8_scan_stitch 9_detail_place

.PHONY: synth floorplan place check-floorplan FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/6_scan_swap.odb
place: $(FLOW_BUILD)/9_detail_place.odb $(FLOW_BUILD)/placement.png

# content stamps
# A stamp holds the hash of its inputs and is rewritten only when that changes, so a stage is redone when the
# content of its inputs changes and never for a newer date alone.
define stamp
	@mkdir -p $(@D)
	@( sha256sum $(1); echo '$(2)' ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# synthesis
$(FLOW_BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/flow.mk $(FLOW_SDC),$(RTL_FILES))

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/stamps/synth
	@mkdir -p $(FLOW_BUILD)/logs
	$(SYNTH_RUN) $(FLOW_BUILD)/synth $(FLOW_SDC) $(RTL_FILES) > $(FLOW_BUILD)/logs/synth.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/synth.log; exit 1; }
	cp $(FLOW_BUILD)/synth/synth.v $@

# layout stages
# Each stage reads the database of the one before and saves its own, with a DEF beside it.
stage_script = flow/$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).tcl

define stage_rules
$(FLOW_BUILD)/stamps/$(1): $(2) FORCE
	$$(call stamp,$(3) $(call stage_script,$(1)) $(FLOW_COMMON),$(OUTLINE))

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/stamps/$(1)
	@mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_ENV) $(PNR_RUN) $(call stage_script,$(1)) > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call stage_rules,1_floorplan,$(FLOW_BUILD)/synth.v,$(FLOW_BUILD)/synth.v))
$(foreach index,2 3 4 5 6 7 8 9,$(eval $(call stage_rules,$(word $(index),$(STAGES)),$(FLOW_BUILD)/$(word $(shell expr $(index) - 1),$(STAGES)).odb,$(FLOW_BUILD)/stamps/$(word $(shell expr $(index) - 1),$(STAGES)))))

# picture and checks
$(FLOW_BUILD)/placement.png: $(FLOW_BUILD)/9_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/9_detail_place.def PICTURE_PNG=$@ PICTURE_GRID=false PICTURE_WIDTH=1200 \
		$(OPENROAD) -exit -no_init flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1

# The check must pass on the placed design and refuse the bad settings kept in tests/cases.
check-floorplan: $(FLOW_BUILD)/9_detail_place.odb
	CHECK_DEF=$(FLOW_BUILD)/9_detail_place.def CHECK_SETTINGS=flow/settings.tcl \
		$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	@if CHECK_DEF=$(FLOW_BUILD)/9_detail_place.def CHECK_SETTINGS=tests/cases/floorplan_signal_m9.tcl \
		$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_bad_case.log 2>&1; then \
		echo "check_floorplan passed tests/cases/floorplan_signal_m9.tcl"; exit 1; \
	else grep "FAIL routing_layers" $(FLOW_BUILD)/logs/check_bad_case.log; fi
