include tools/flow.mk

FLOW_BUILD ?= build/helmsley_p2p
OUTLINE ?=
RTL_FILES ?= rtl/p2p_pkg.sv $(filter-out rtl/p2p_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC ?= constraints/func.sdc
OPENROAD ?= openroad

FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/case_trees.tcl $(PNR_FILES) $(FLOW_SDC)
FLOW_ENV = CORE_PERIOD_PS=$(CORE_PERIOD_PS) FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_BUILD)/synth.v FLOW_SDC=$(FLOW_SDC) FLOW_OUTLINE='$(OUTLINE)'
STAGES := 1_floorplan 2_macros 3_pins 4_taps 5_grid 6_scan_swap 7_global_place 8_scan_stitch 8_spares 9_detail_place

.PHONY: synth floorplan place check-floorplan FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/6_scan_swap.odb
place: $(FLOW_BUILD)/9_detail_place.odb $(FLOW_BUILD)/placement.png

# content stamps
# A stamp holds the hash of its inputs and is rewritten only when that changes, so a stage is redone when the
# content of its inputs changes and never for a newer date alone. The grade's core period counts as an input.
define stamp
	@mkdir -p $(@D)
	@( sha256sum $(1); echo '$(2) period $(CORE_PERIOD_PS)' ) | sha256sum > $@.new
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
$(foreach index,2 3 4 5 6 7 8 9 10,$(eval $(call stage_rules,$(word $(index),$(STAGES)),$(FLOW_BUILD)/$(word $(shell expr $(index) - 1),$(STAGES)).odb,$(FLOW_BUILD)/stamps/$(word $(shell expr $(index) - 1),$(STAGES)))))

# picture and checks
$(FLOW_BUILD)/placement.png: $(FLOW_BUILD)/9_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/9_detail_place.def PICTURE_PNG=$@ PICTURE_GRID=false PICTURE_WIDTH=1200 \
		$(OPENROAD) -exit -no_init flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1

# the placed design with the spare groups marked, one colour for the coarse grid and one for each dense region
$(FLOW_BUILD)/spares.png: $(FLOW_BUILD)/9_detail_place.odb flow/trial_picture.tcl
	awk '$$1 == "group" { region[$$2] = $$5 } $$1 == "cell" { cell[$$2] = $$7 } \
		END { split("core u_csr u_acl u_acl+u_csr", order, " "); for (i in order) colour[order[i]] = i - 1; \
		for (name in cell) print name, colour[region[cell[name]]] }' $(FLOW_BUILD)/spares.txt > $(FLOW_BUILD)/spare_marks.txt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/9_detail_place.def PICTURE_MARKS=$(FLOW_BUILD)/spare_marks.txt \
		PICTURE_PNG=$@ PICTURE_WIDTH=1200 $(OPENROAD) -exit -no_init flow/trial_picture.tcl > $(FLOW_BUILD)/logs/spare_picture.log 2>&1

# The check must pass on the placed design and refuse the bad settings kept in tests/cases.
check-floorplan: $(FLOW_BUILD)/9_detail_place.odb
	CHECK_DEF=$(FLOW_BUILD)/9_detail_place.def CHECK_SETTINGS=flow/settings.tcl \
		$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	@if CHECK_DEF=$(FLOW_BUILD)/9_detail_place.def CHECK_SETTINGS=tests/cases/floorplan_signal_m9.tcl \
		$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_bad_case.log 2>&1; then \
		echo "check_floorplan passed tests/cases/floorplan_signal_m9.tcl"; exit 1; \
	else grep "FAIL routing_layers" $(FLOW_BUILD)/logs/check_bad_case.log; fi

# clock tree, routing and finish
SHIFT_SDC ?= constraints/shift.sdc
REPAIR_CORNERS ?= slow fast
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach name,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(name).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit has no layout for its fake memories, so their cells stay empty in the GDS.
GDS_ALLOW_EMPTY ?= fake.*

.PHONY: cts route final gds check-final-cases

cts: $(FLOW_BUILD)/10_cts.odb
route: $(FLOW_BUILD)/12_detail_route.odb
final: $(FLOW_BUILD)/13_final.odb
gds: $(FLOW_BUILD)/final/final.gds $(FLOW_BUILD)/routed.png

run_layout = $(FLOW_ENV) $(2) $(PNR_RUN) $(1) > $(FLOW_BUILD)/logs/$(3).log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(3).log; exit 1; }
route_stamp = $(call stamp,$(FLOW_BUILD)/stamps/$(1) $(2) $(FLOW_COMMON) $(SHIFT_SDC),$(OUTLINE) $(REPAIR_CORNERS))

# The tree is built in shift, where scan_clk reaches all three trees. After the tree, timing is repaired in
# func and then, for hold alone, in shift. On the global routes shift comes first, because the func session
# alone sees the setup paths that shift's hold buffers can slow.
$(FLOW_BUILD)/stamps/10_cts: $(FLOW_BUILD)/9_detail_place.odb FORCE
	$(call route_stamp,9_detail_place,flow/cts.tcl flow/scan_reorder.tcl flow/cts_repair.tcl flow/sram_hold.tcl)

$(FLOW_BUILD)/10_cts.odb: $(FLOW_BUILD)/stamps/10_cts
	@mkdir -p $(FLOW_BUILD)/logs
	$(call run_layout,flow/cts.tcl,FLOW_SDC=$(SHIFT_SDC),10_cts_tree)
	$(call run_layout,flow/cts_repair.tcl,FLOW_CORNERS='$(REPAIR_CORNERS)' FLOW_INPUT_DB=10_cts_tree FLOW_OUTPUT_DB=10_cts_func,10_cts_func)
	$(call run_layout,flow/cts_repair.tcl,FLOW_CORNERS='$(REPAIR_CORNERS)' FLOW_SDC=$(SHIFT_SDC) FLOW_INPUT_DB=10_cts_func FLOW_OUTPUT_DB=10_cts,10_cts)

$(FLOW_BUILD)/stamps/11_global_route: $(FLOW_BUILD)/10_cts.odb FORCE
	$(call route_stamp,10_cts,flow/global_route.tcl flow/sram_hold.tcl)

$(FLOW_BUILD)/11_global_route.odb: $(FLOW_BUILD)/stamps/11_global_route
	$(call run_layout,flow/global_route.tcl,FLOW_CORNERS='$(REPAIR_CORNERS)' FLOW_SDC=$(SHIFT_SDC) FLOW_INPUT_DB=10_cts FLOW_OUTPUT_DB=11_global_route_shift,11_global_route_shift)
	$(call run_layout,flow/global_route.tcl,FLOW_CORNERS='$(REPAIR_CORNERS)' FLOW_INPUT_DB=11_global_route_shift FLOW_OUTPUT_DB=11_global_route,11_global_route)

# The routed design is repaired for hold once more on extracted wires, with both modes at both corners in one
# session, so that a hold buffer that one mode needs never costs setup in the other.
$(FLOW_BUILD)/stamps/12_detail_route: $(FLOW_BUILD)/11_global_route.odb FORCE
	$(call route_stamp,11_global_route,flow/detail_route.tcl flow/route_hold.tcl flow/sram_hold.tcl)

$(FLOW_BUILD)/12_detail_route.odb: $(FLOW_BUILD)/stamps/12_detail_route
	$(call run_layout,flow/detail_route.tcl,FLOW_OUTPUT_DB=12_detail_route_wires,12_detail_route_wires)
	$(call run_layout,flow/route_hold.tcl,FLOW_CORNERS='$(REPAIR_CORNERS)' FLOW_MODES='$(FLOW_SDC) $(SHIFT_SDC)' FLOW_INPUT_DB=12_detail_route_wires FLOW_OUTPUT_DB=12_detail_route,12_detail_route)

# Fill and the final files, then timing on extracted wires for each mode and corner in a session of its own,
# as sign-off reads it. The final timing and the hand-off parasitics come from OpenROAD's extraction of the final
# DEF, because the router's own extraction read hold up to 4.3 ps kinder than sign-off at the fast corner and
# named another worst path (run r10's layout); extracted as sign-off does, the file equals sign-off's.
$(FLOW_BUILD)/stamps/13_final: $(FLOW_BUILD)/12_detail_route.odb FORCE
	$(call route_stamp,12_detail_route,flow/finish.tcl flow/clock_roots.tcl flow/extract.tcl flow/final_report.tcl flow/sram_hold.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules)

$(FLOW_BUILD)/13_final.odb: $(FLOW_BUILD)/stamps/13_final
	$(call run_layout,flow/finish.tcl,,13_final)
	EXTRACT_DEF=$(FLOW_BUILD)/final/final.def EXTRACT_SPEF=$(FLOW_BUILD)/final/final.spef \
		$(OPENROAD) -exit -no_init -threads 4 flow/extract.tcl > $(FLOW_BUILD)/logs/13_final_extract.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/13_final_extract.log; exit 1; }
	$(foreach corner,$(REPAIR_CORNERS),$(foreach sdc,$(FLOW_SDC) $(SHIFT_SDC),\
		$(call run_layout,flow/final_report.tcl,FLOW_CORNERS=$(corner) FLOW_SDC=$(sdc),13_final_$(notdir $(basename $(sdc)))_$(corner));))

# The final report's checks of parasitics, clock edges and hold at the SRAM inputs must stop it on each bad
# input kept in tests/cases.
FINAL_CASES := annotation_unwired_net sram_hold_margin_60 clock_gate_disabled
final_case_line_annotation_unwired_net := ^FAIL annotation case:
final_case_line_sram_hold_margin_60 := ^FAIL sram hold:
final_case_line_clock_gate_disabled := ^FAIL clock edges case

check-final-cases: $(FLOW_BUILD)/13_final.odb
	@$(foreach case,$(FINAL_CASES),\
	if $(FLOW_ENV) FLOW_CORNERS=fast FLOW_CASE=tests/cases/$(case).tcl $(PNR_RUN) flow/final_case.tcl \
		> $(FLOW_BUILD)/logs/final_case_$(case).log 2>&1; then \
		echo "the final report passed tests/cases/$(case).tcl"; exit 1; \
	else grep -m1 '$(final_case_line_$(case))' $(FLOW_BUILD)/logs/final_case_$(case).log || exit 1; fi;)

$(FLOW_BUILD)/final/final.def: $(FLOW_BUILD)/13_final.odb
$(FLOW_BUILD)/final/final.spef: $(FLOW_BUILD)/13_final.odb

$(FLOW_BUILD)/stamps/final_gds: $(FLOW_BUILD)/13_final.odb FORCE
	$(call stamp,$(FLOW_BUILD)/13_final.odb flow/gds.py,$(GDS_ALLOW_EMPTY))

$(FLOW_BUILD)/final/final.gds: $(FLOW_BUILD)/stamps/final_gds
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_BUILD)/final/final.def --top helmsley_p2p \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
		--allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(FLOW_BUILD)/logs/gds.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }

$(FLOW_BUILD)/stamps/routed_png: $(FLOW_BUILD)/13_final.odb FORCE
	$(call stamp,$(FLOW_BUILD)/13_final.odb flow/routed_picture.tcl,)

$(FLOW_BUILD)/routed.png: $(FLOW_BUILD)/stamps/routed_png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/final/final.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 \
		$(OPENROAD) -exit -no_init flow/routed_picture.tcl > $(FLOW_BUILD)/logs/routed_picture.log 2>&1

# hand-off views
# Each view has a stamp of its own, so it is redone when the content of its own inputs changes. Every corner
# is written in a session of its own, so that the fast model keeps its own clock-to-output. The timing models
# come from the hand-off func constraints without set_driving_cell, because the model would otherwise count
# the port's driver into every arc.
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS ?= slow typical fast
HANDOFF_SDCS := $(FLOW_SDC) $(SHIFT_SDC)
HANDOFF_MODES := $(foreach sdc,$(HANDOFF_SDCS),$(notdir $(basename $(sdc))))
HANDOFF_FUNC_MODE := $(notdir $(basename $(FLOW_SDC)))
HANDOFF_LAYOUT := $(FLOW_BUILD)/13_final.odb $(FLOW_BUILD)/final/final.spef flow/handoff_corners.tcl $(FLOW_COMMON)
HANDOFF_FILES := $(addprefix $(HANDOFF)/helmsley_p2p,.gds .v _scan_chains.txt .lef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/helmsley_p2p_$(mode)_$(corner).sdc)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/helmsley_p2p_$(corner).spef $(HANDOFF)/helmsley_p2p_$(corner).lib)
FINAL_SLACK_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(foreach sdc,$(HANDOFF_SDCS),\
	$(FLOW_BUILD)/reports/final_slack_$(notdir $(basename $(sdc)))_$(corner).rpt))

.PHONY: handoff final-slack check-handoff

handoff: $(HANDOFF_FILES)
final-slack: $(FINAL_SLACK_FILES)

$(FLOW_BUILD)/final/final.v: $(FLOW_BUILD)/13_final.odb
$(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/13_final.odb

# copies
define handoff_copy_rules
$(FLOW_BUILD)/stamps/handoff_$(notdir $(2)): $(1) FORCE
	$$(call stamp,$(1),)

$(2): $(FLOW_BUILD)/stamps/handoff_$(notdir $(2))
	@mkdir -p $$(@D)
	cp $(1) $$@
endef

$(eval $(call handoff_copy_rules,$(FLOW_BUILD)/final/final.gds,$(HANDOFF)/helmsley_p2p.gds))
$(eval $(call handoff_copy_rules,$(FLOW_BUILD)/final/final.v,$(HANDOFF)/helmsley_p2p.v))
$(eval $(call handoff_copy_rules,$(FLOW_BUILD)/scan_chains.txt,$(HANDOFF)/helmsley_p2p_scan_chains.txt))

# abstract
$(FLOW_BUILD)/stamps/handoff_lef: $(FLOW_BUILD)/13_final.odb FORCE
	$(call stamp,$(HANDOFF_LAYOUT) flow/handoff_abstract.tcl,)

$(HANDOFF)/helmsley_p2p.lef: $(FLOW_BUILD)/stamps/handoff_lef
	@mkdir -p $(@D) $(FLOW_BUILD)/logs
	$(call run_layout,flow/handoff_abstract.tcl,HANDOFF_LEF=$@,handoff_lef)

# constraints
# One file for each mode and corner, written with the port references of the routed layout resolved and the
# grade's core_clk period as a number, so that it reads without the sign-off helper or CORE_PERIOD_PS. The register nearest the mean clock arrival is chosen by plain OpenROAD on
# the final DEF with the corner alone loaded, as sign-off chooses it in its session for that corner.
define handoff_sdc_rules
$(FLOW_BUILD)/stamps/handoff_sdc_$(2)_$(3): $(FLOW_BUILD)/13_final.odb FORCE
	$$(call stamp,$(HANDOFF_LAYOUT) $(FLOW_BUILD)/final/final.def $(1) flow/handoff_sdc.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(3))

$(HANDOFF)/helmsley_p2p_$(2)_$(3).sdc: $(FLOW_BUILD)/stamps/handoff_sdc_$(2)_$(3)
	@mkdir -p $$(@D) $(FLOW_BUILD)/logs
	$(FLOW_ENV) FLOW_CORNERS=$(3) FLOW_SDC=$(1) HANDOFF_SDC=$$@ $(OPENROAD) -exit -no_init -threads 4 flow/handoff_sdc.tcl \
		> $(FLOW_BUILD)/logs/handoff_sdc_$(2)_$(3).log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/handoff_sdc_$(2)_$(3).log; exit 1; }
endef

$(foreach sdc,$(HANDOFF_SDCS),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc_rules,$(sdc),$(notdir $(basename $(sdc))),$(corner)))))

# The timing model of each corner comes from that corner's func constraints without set_driving_cell.
define handoff_model_sdc_rules
$(FLOW_BUILD)/stamps/handoff_model_sdc_$(1): $(HANDOFF)/helmsley_p2p_$(HANDOFF_FUNC_MODE)_$(1).sdc FORCE
	$$(call stamp,$(HANDOFF)/helmsley_p2p_$(HANDOFF_FUNC_MODE)_$(1).sdc,)

$(FLOW_BUILD)/timing_model/$(HANDOFF_FUNC_MODE)_$(1).sdc: $(FLOW_BUILD)/stamps/handoff_model_sdc_$(1)
	@mkdir -p $$(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $(HANDOFF)/helmsley_p2p_$(HANDOFF_FUNC_MODE)_$(1).sdc > $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_sdc_rules,$(corner))))

# parasitics and timing models
# An extraction that leaves a loaded net out fails its corner, and the incomplete file stays beside the view.
define handoff_corner_rules
$(FLOW_BUILD)/stamps/handoff_spef_$(1): $(FLOW_BUILD)/13_final.odb FORCE
	$$(call stamp,$(HANDOFF_LAYOUT) $(PLATFORM_DIR)/rcx_patterns.rules flow/handoff_spef.tcl,$(1))

$(HANDOFF)/helmsley_p2p_$(1).spef: $(FLOW_BUILD)/stamps/handoff_spef_$(1)
	@mkdir -p $$(@D) $(FLOW_BUILD)/logs
	$$(call run_layout,flow/handoff_spef.tcl,FLOW_CORNERS=$(1) HANDOFF_SPEF=$$@,handoff_spef_$(1))

$(FLOW_BUILD)/stamps/handoff_lib_$(1): $(FLOW_BUILD)/13_final.odb $(HANDOFF)/helmsley_p2p_$(1).spef $(FLOW_BUILD)/timing_model/$(HANDOFF_FUNC_MODE)_$(1).sdc FORCE
	$$(call stamp,$(HANDOFF_LAYOUT) $(HANDOFF)/helmsley_p2p_$(1).spef $(FLOW_BUILD)/timing_model/$(HANDOFF_FUNC_MODE)_$(1).sdc flow/handoff.tcl,$(1))

$(HANDOFF)/helmsley_p2p_$(1).lib: $(FLOW_BUILD)/stamps/handoff_lib_$(1)
	$$(call run_layout,flow/handoff.tcl,FLOW_CORNERS=$(1) FLOW_SDC=$(FLOW_BUILD)/timing_model/$(HANDOFF_FUNC_MODE)_$(1).sdc HANDOFF_SPEF=$(HANDOFF)/helmsley_p2p_$(1).spef HANDOFF_LIBERTY=$$@,handoff_lib_$(1))
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(corner))))

# final slack of the flow
# The worst setup and hold slack of each mode and corner on the final extraction, which the read-back of the
# views must meet.
define final_slack_rules
$(FLOW_BUILD)/stamps/final_slack_$(2)_$(3): $(FLOW_BUILD)/13_final.odb FORCE
	$$(call stamp,$(HANDOFF_LAYOUT) $(FLOW_BUILD)/final/final.def $(1) flow/final_slack.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(3))

$(FLOW_BUILD)/reports/final_slack_$(2)_$(3).rpt: $(FLOW_BUILD)/stamps/final_slack_$(2)_$(3)
	@mkdir -p $$(@D) $(FLOW_BUILD)/logs
	$(FLOW_ENV) FLOW_CORNERS=$(3) FINAL_SLACK_SDC=$(1) FINAL_SLACK=$$@ $(OPENROAD) -exit -no_init -threads 4 flow/final_slack.tcl \
		> $(FLOW_BUILD)/logs/final_slack_$(2)_$(3).log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/final_slack_$(2)_$(3).log; exit 1; }
endef

$(foreach corner,$(HANDOFF_CORNERS),$(foreach sdc,$(HANDOFF_SDCS),\
	$(eval $(call final_slack_rules,$(sdc),$(notdir $(basename $(sdc))),$(corner)))))

# hold guard of the routed repair
# The worst 3,000 hold ends of each mode at FF on the final extraction, timed by plain OpenROAD as sign-off
# times them, against the same ends as the routed repair sees them: the layout tool's own extraction, with
# the constraints read before it. The
# largest difference, rounded up, must not exceed routed_hold_guard, and the script must refuse the case pair.
HOLD_GUARD := $(FLOW_BUILD)/hold_guard
HOLD_GUARD_SDCS := $(FLOW_SDC) $(SHIFT_SDC)
HOLD_GUARD_CASE := tests/cases/hold_guard_20ps

.PHONY: hold-guard hold-guard-case

hold-guard-case:
	@mkdir -p $(FLOW_BUILD)/logs
	@if python3 scripts/hold_guard.py --mode func $(HOLD_GUARD_CASE)/func_flow.tsv $(HOLD_GUARD_CASE)/func_signoff.tsv \
		> $(FLOW_BUILD)/logs/hold_guard_case.log 2>&1; then \
		echo "hold_guard.py passed $(HOLD_GUARD_CASE)"; exit 1; \
	else grep "^FAIL hold guard: measured" $(FLOW_BUILD)/logs/hold_guard_case.log; fi

define hold_guard_sides
	$(FLOW_ENV) FLOW_CORNERS=fast HOLD_SIDE=signoff HOLD_SDC=$(1) HOLD_SLACK=$(HOLD_GUARD)/$(2)_signoff.tsv \
		$(OPENROAD) -exit -no_init -threads 4 flow/hold_compare.tcl > $(FLOW_BUILD)/logs/hold_guard_$(2)_signoff.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/hold_guard_$(2)_signoff.log; exit 1; }
	$(call run_layout,flow/hold_compare.tcl,FLOW_CORNERS=fast FLOW_SDC=$(1) HOLD_SIDE=flow HOLD_SDC=$(1) \
		HOLD_ENDS=$(HOLD_GUARD)/$(2)_signoff.tsv HOLD_SLACK=$(HOLD_GUARD)/$(2)_flow.tsv,hold_guard_$(2)_flow)

endef

hold-guard: $(FLOW_BUILD)/13_final.odb $(FLOW_BUILD)/final/final.spef hold-guard-case
	@mkdir -p $(HOLD_GUARD) $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	rm -f $(HOLD_GUARD)/*.tsv
	$(foreach sdc,$(HOLD_GUARD_SDCS),$(call hold_guard_sides,$(sdc),$(notdir $(basename $(sdc)))))
	python3 scripts/hold_guard.py $(foreach sdc,$(HOLD_GUARD_SDCS),--mode $(notdir $(basename $(sdc))) \
		$(HOLD_GUARD)/$(notdir $(basename $(sdc)))_flow.tsv $(HOLD_GUARD)/$(notdir $(basename $(sdc)))_signoff.tsv) \
		> $(FLOW_BUILD)/reports/hold_guard.rpt; status=$$?; cat $(FLOW_BUILD)/reports/hold_guard.rpt; exit $$status

# read-back
# Every view is read back in sessions of its own and held to the layout and the flow's final slack. The bad
# views come first: a SPEF with one loaded net left out, shift constraints that hold the clock gates' test
# enables by case analysis at the ports, func constraints that still read the grade's period from the
# environment, and an abstract with one pin left out must each fail.
HANDOFF_CHECK := $(FLOW_BUILD)/checks/handoff

define handoff_bad_case
	@rm -rf $(HANDOFF_CHECK)/$(1) && mkdir -p $(HANDOFF_CHECK)/$(1)
	@for view in $(HANDOFF_FILES); do ln -s $$(realpath $$view) $(HANDOFF_CHECK)/$(1)/; done
	@rm $(HANDOFF_CHECK)/$(1)/$(notdir $(2))
	awk -f tests/cases/handoff_$(1).awk $(2) > $(HANDOFF_CHECK)/$(1)/$(notdir $(2))
	@if $(3) bash scripts/check_handoff.sh $(HANDOFF_CHECK)/$(1) $(FLOW_BUILD) $(HANDOFF_CHECK)/$(1)_run \
		> $(HANDOFF_CHECK)/$(1).log 2>&1; then \
		echo "check_handoff passed tests/cases/handoff_$(1).awk"; exit 1; \
	else grep "$(4)" $(HANDOFF_CHECK)/$(1).log; fi
endef

check-handoff: $(HANDOFF_FILES) $(FINAL_SLACK_FILES)
	$(call handoff_bad_case,spef_cut_net,$(HANDOFF)/helmsley_p2p_slow.spef,CHECK_CORNERS=slow CHECK_MODES=func CHECK_PARTS=timing,^FAIL spef func slow: 1 loaded nets)
	$(call handoff_bad_case,sdc_case_ports,$(HANDOFF)/helmsley_p2p_shift_fast.sdc,CHECK_CORNERS=fast CHECK_MODES=shift CHECK_PARTS=timing,^FAIL clock edges shift fast:)
	$(call handoff_bad_case,sdc_period_env,$(HANDOFF)/helmsley_p2p_func_slow.sdc,CHECK_CORNERS=slow CHECK_MODES=func CHECK_PARTS=timing,^FAIL sdc func slow: the constraints stop when read on their own: .*CORE_PERIOD_PS is not set)
	$(call handoff_bad_case,lef_cut_pin,$(HANDOFF)/helmsley_p2p.lef,CHECK_PARTS=lef,^FAIL lef signal pins: 1641 in the LEF)
	bash scripts/check_handoff.sh $(HANDOFF) $(FLOW_BUILD) $(HANDOFF_CHECK)/views

# timing trial
# Every failing setup end and the worst 2,000 at SS on the global routes, sorted into the classes of the
# 1.2 GHz plan, with a picture of the placement that marks the failing ends of each class.
TRIAL_MODES := func shift
TRIAL := $(FLOW_BUILD)/trial

.PHONY: trial

.PRECIOUS: $(TRIAL)/%_ends.tsv

trial: $(foreach mode,$(TRIAL_MODES),$(TRIAL)/$(mode)_classes.txt $(TRIAL)/$(mode).png)

$(TRIAL)/%_ends.tsv: $(FLOW_BUILD)/11_global_route.odb flow/trial_report.tcl
	@mkdir -p $(@D) $(FLOW_BUILD)/logs
	$(call run_layout,flow/trial_report.tcl,FLOW_CORNERS=slow FLOW_SDC=constraints/$*.sdc FLOW_INPUT_DB=11_global_route TRIAL_ENDPOINTS=$@,trial_$*)

$(TRIAL)/%_classes.txt: $(TRIAL)/%_ends.tsv scripts/trial_classes.py
	python3 scripts/trial_classes.py $< $(TRIAL)/$*_marks.txt > $@
	@head -9 $@

$(TRIAL)/%.png: $(TRIAL)/%_classes.txt flow/trial_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/11_global_route.def PICTURE_MARKS=$(TRIAL)/$*_marks.txt \
		PICTURE_PNG=$@ PICTURE_WIDTH=1200 $(OPENROAD) -exit -no_init flow/trial_picture.tcl > $(FLOW_BUILD)/logs/trial_picture_$*.log 2>&1
