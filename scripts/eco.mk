# routing trial of a metal-only ECO
# A patch of the lock's size is made between the spare cells of one group of a routed base, its nets are
# routed with every other net held, and the wiring and the slack of every end are compared with the base.
# ECO_BASE names the base's build folder, with final/final.def and spares.txt. The patch points are nets of
# the layouts of commit e977544 (release 1.3), so the trial runs in a build of that commit. It is not part of
# the flow to GDS or of make ci.
ECO_BASE ?= $(FLOW_BUILD)
ECO_BASE_DEF ?= $(ECO_BASE)/final/final.def
ECO_SPARES ?= $(ECO_BASE)/spares.txt
ECO_GROUP ?= 0
ECO_TRIAL ?= $(FLOW_BUILD)/eco_trial
ECO_CORNERS ?= slow fast
ECO_SDCS ?= $(FLOW_SDC) $(SHIFT_SDC)
ECO_SLACK_LIMIT ?= 0.1
# cells kept around the patch nets in the scratch routing session, in microns
ECO_WINDOW ?= 10
# spacing of the patch wiring, times the layers' own, empty for the layers' own
ECO_SPACING ?=
ECO_DEF_TOOL := python3 scripts/eco_def.py
ECO_THREADS ?= 4

.PHONY: eco-trial eco-scratch-base

eco_route = ECO_THREADS=$(ECO_THREADS) ECO_DEF=$(1) ECO_NETS=$(2) ECO_RECTS=$(3).rects ECO_DRC=$(3).drc ECO_ROUTED=$(3).def ECO_WINDOW=$(ECO_WINDOW) \
	ECO_SPACING=$(ECO_SPACING) \
	$(FLOW_ENV) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) flow/eco_route_trial.tcl > $(3).log 2>&1 \
	|| { tail -20 $(3).log; exit 1; }

# The router's last pass must count no violation.
eco_drc = @count=$$(grep "Number of violations" $(1) | tail -1 | sed 's/.*= *//; s/\.$$//'); \
	if [ "$$count" = 0 ]; then echo "eco route: no violation in $(1)"; \
	else echo "FAIL eco route: '$$count' violations at the end of $(1)"; exit 1; fi

eco_extract = EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) $(FLOW_ENV) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) flow/extract.tcl \
	> $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

eco_slack = ECO_THREADS=$(ECO_THREADS) ECO_TIMING_DEF=$(1) ECO_TIMING_SPEF=$(2) ECO_SLACK=$(3) FLOW_CORNERS=$(4) \
	$(FLOW_ENV) FLOW_SDC=$(5) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) flow/eco_slack.tcl > $(3).log 2>&1 \
	|| { tail -20 $(3).log; exit 1; }

eco-trial:
	@mkdir -p $(ECO_TRIAL)
	$(ECO_DEF_TOOL) patch $(ECO_BASE_DEF) $(ECO_SPARES) --group $(ECO_GROUP) --out $(ECO_TRIAL)/patch_open.def \
		--nets-out $(ECO_TRIAL)/patch_nets.txt

# patch nets alone, the rest held
	$(ECO_DEF_TOOL) rects $(ECO_TRIAL)/patch_open.def --out $(ECO_TRIAL)/route.rects
	$(call eco_route,$(ECO_TRIAL)/patch_open.def,$(ECO_TRIAL)/patch_nets.txt,$(ECO_TRIAL)/route)
	$(call eco_drc,$(ECO_TRIAL)/route.log)
	$(ECO_DEF_TOOL) splice $(ECO_TRIAL)/patch_open.def $(ECO_TRIAL)/route.def $(ECO_TRIAL)/patch_nets.txt \
		--out $(ECO_TRIAL)/patched.def

# wiring, net by net
	$(ECO_DEF_TOOL) compare $(ECO_BASE_DEF) $(ECO_TRIAL)/patched.def $(ECO_TRIAL)/patch_nets.txt \
		--report $(ECO_TRIAL)/wiring.rpt
	awk -f tests/cases/eco_nets_short.awk $(ECO_TRIAL)/patch_nets.txt > $(ECO_TRIAL)/case_nets.txt
	@if $(ECO_DEF_TOOL) compare $(ECO_BASE_DEF) $(ECO_TRIAL)/patched.def $(ECO_TRIAL)/case_nets.txt \
		--report $(ECO_TRIAL)/case_wiring.rpt > $(ECO_TRIAL)/case_wiring.log 2>&1; then \
		echo "the wiring compare passed tests/cases/eco_nets_short.awk"; exit 1; \
	else grep "^FAIL wiring compare" $(ECO_TRIAL)/case_wiring.log; fi

# slack of every end, each layout with its own extraction
	$(call eco_extract,$(ECO_BASE_DEF),$(ECO_TRIAL)/base.spef)
	$(call eco_extract,$(ECO_TRIAL)/patched.def,$(ECO_TRIAL)/patched.spef)
	$(foreach corner,$(ECO_CORNERS),$(foreach sdc,$(ECO_SDCS),\
		$(call eco_slack,$(ECO_BASE_DEF),$(ECO_TRIAL)/base.spef,$(ECO_TRIAL)/base_$(notdir $(basename $(sdc)))_$(corner).tsv,$(corner),$(sdc));\
		$(call eco_slack,$(ECO_TRIAL)/patched.def,$(ECO_TRIAL)/patched.spef,$(ECO_TRIAL)/patched_$(notdir $(basename $(sdc)))_$(corner).tsv,$(corner),$(sdc));))
	awk -f tests/cases/eco_slack_shift.awk $(ECO_TRIAL)/patched_$(notdir $(basename $(FLOW_SDC)))_slow.tsv \
		> $(ECO_TRIAL)/case_slack.tsv
	@if $(ECO_DEF_TOOL) slacks $(ECO_TRIAL)/patched_$(notdir $(basename $(FLOW_SDC)))_slow.tsv $(ECO_TRIAL)/case_slack.tsv \
		--limit $(ECO_SLACK_LIMIT) > $(ECO_TRIAL)/case_slack.log 2>&1; then \
		echo "the slack compare passed tests/cases/eco_slack_shift.awk"; exit 1; \
	else grep "^FAIL slack compare" $(ECO_TRIAL)/case_slack.log; fi
	rc=0; for table in $(ECO_TRIAL)/base_*.tsv; do \
		$(ECO_DEF_TOOL) slacks $$table $$(echo $$table | sed 's|/base_|/patched_|') --limit $(ECO_SLACK_LIMIT) || rc=1; \
	done > $(ECO_TRIAL)/slack.rpt; cat $(ECO_TRIAL)/slack.rpt; exit $$rc

# A scratch base for the trial, until a base with spare cells is built: spare groups put on filler sites of
# a routed DEF (ECO_RELEASED_DEF) at ECO_SCRATCH_CENTERS (x,y,region in microns), their tie nets routed as
# the patch nets are.
ECO_RELEASED_DEF ?= $(FLOW_BUILD)/final/final.def
ECO_SCRATCH ?= $(FLOW_BUILD)/eco_scratch
ECO_SCRATCH_CENTERS ?=
ECO_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

eco-scratch-base:
	@test -n "$(ECO_SCRATCH_CENTERS)" || { echo "eco-scratch-base needs ECO_SCRATCH_CENTERS"; exit 1; }
	@mkdir -p $(ECO_SCRATCH)/final
	$(ECO_DEF_TOOL) spares $(ECO_RELEASED_DEF) $(ECO_CELL_LEFS) --centers $(ECO_SCRATCH_CENTERS) \
		--out $(ECO_SCRATCH)/spares_open.def --spares-out $(ECO_SCRATCH)/spares.txt --nets-out $(ECO_SCRATCH)/tie_nets.txt
	$(ECO_DEF_TOOL) rects $(ECO_SCRATCH)/spares_open.def --out $(ECO_SCRATCH)/route.rects
	$(call eco_route,$(ECO_SCRATCH)/spares_open.def,$(ECO_SCRATCH)/tie_nets.txt,$(ECO_SCRATCH)/route)
	$(call eco_drc,$(ECO_SCRATCH)/route.log)
	$(ECO_DEF_TOOL) splice $(ECO_SCRATCH)/spares_open.def $(ECO_SCRATCH)/route.def $(ECO_SCRATCH)/tie_nets.txt \
		--out $(ECO_SCRATCH)/final/final.def
