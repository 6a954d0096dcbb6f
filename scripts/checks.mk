CHECK_BUILD = $(FLOW_BUILD)/checks
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_TIMEOUT ?= 1800

# The latest layout of the build, looked up when a recipe runs: the final one, else the furthest numbered stage.
LAYOUT_DEF = $(firstword $(wildcard $(FLOW_BUILD)/final/final.def) $(lastword $(sort $(wildcard $(FLOW_BUILD)/1[0-9]_*.def))) \
	$(FLOW_BUILD)/9_detail_place.def)
SCAN_DEF ?= $(LAYOUT_DEF)
CLOCK_DEF ?= $(LAYOUT_DEF)
CELL_DEF ?= $(LAYOUT_DEF)
CLOCK_SPEF ?=
CELL_HOLD_REPAIRED ?=

.PHONY: own-checks scan-shift reset-check clock-check cell-check spare-check

own-checks: scan-shift reset-check clock-check cell-check spare-check

# Each target runs its check on the design and then on the bad input kept in tests/cases, which must fail with
# the line named here. A check that can't run, or a bad input that passes, fails the target.
define expect_failure
	@if grep -q '$(2)' $(1); then echo "bad case shown: $$(grep -m1 '$(2)' $(1))"; \
	else echo "FAIL bad case: '$(2)' not in $(1)"; exit 1; fi
endef

# scan shift
# Every chain of the layout's netlist shifts a pattern in shift mode, and the bad input cuts one chain.
scan_files = $(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(KIT_MODELS)/asap7sc7p5t_OA_RVT_TT_201020.v $(KIT_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	$(wildcard tests/scan_shift/cells/*.v) $(wildcard rtl/macros/*.v) $(1)/netlist.v tests/scan_shift/scan_shift_tb.sv

define scan_run
	@rm -rf $(1)
	@mkdir -p $(1)
	SCAN_DEF=$(SCAN_DEF) SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.txt SCAN_OUT=$(1) SCAN_CASE=$(2) \
		$(OPENROAD) -exit -no_init scripts/scan_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -5 $(1)/netlist.log; exit 1; }
	@printf '%s\n' +incdir+$(1) $(call scan_files,$(1)) > $(1)/files.f
	-timeout $(CHECK_TIMEOUT) $(SIM_RUN) --top scan_shift_tb -f $(1)/files.f > $(1)/sim.log 2>&1; echo "exit $$?" >> $(1)/sim.log
endef

scan-shift: $(FLOW_BUILD)/9_detail_place.odb
	@echo "scan chains of $(SCAN_DEF), shifted on scan_clk, no core period"
	$(call scan_run,$(CHECK_BUILD)/scan,)
	$(call scan_run,$(CHECK_BUILD)/scan_cut,tests/cases/scan_cut_chain.tcl)
	@grep '^PASS\|^FAIL\|^SCAN SHIFT' $(CHECK_BUILD)/scan/sim.log || true
	$(call expect_failure,$(CHECK_BUILD)/scan_cut/sim.log,^FAIL scan_chain 7:)
	@grep -q '^SCAN SHIFT PASS' $(CHECK_BUILD)/scan/sim.log && grep -q '^exit 0$$' $(CHECK_BUILD)/scan/sim.log \
		|| { echo "FAIL scan_shift: see $(CHECK_BUILD)/scan/sim.log"; exit 1; }

# reset from unknown
# The RTL starts from X and takes the power-up reset sequence at the grade's core period. The bad inputs skip the
# cfg reset, and run at the other grade's period, which the period check must refuse.
reset_files = $(RTL_FILES) $(wildcard rtl/macros/*.v) $(wildcard tb/cells/*.v) tests/reset_check/reset_check_tb.sv
RESET_RUN = timeout $(CHECK_TIMEOUT) $(SIM_RUN) --top reset_check_tb -f $(CHECK_BUILD)/reset/files.f
OTHER_PERIOD_PS = $(shell python3 scripts/grade_period.py signoff/$(firstword $(filter-out $(GRADE),$(GRADES))).toml)

reset-check:
	@mkdir -p $(CHECK_BUILD)/reset
	@printf '%s\n' $(reset_files) > $(CHECK_BUILD)/reset/files.f
	-$(RESET_RUN) +core_period_ps=$(CORE_PERIOD_PS) > $(CHECK_BUILD)/reset/sim.log 2>&1; \
		echo "exit $$?" >> $(CHECK_BUILD)/reset/sim.log
	-$(RESET_RUN) +core_period_ps=$(CORE_PERIOD_PS) -f tests/cases/reset_skip_cfg.f > $(CHECK_BUILD)/reset/skip_cfg.log 2>&1
	-$(RESET_RUN) +core_period_ps=$(OTHER_PERIOD_PS) > $(CHECK_BUILD)/reset/other_grade.log 2>&1
	-bash scripts/core_period.sh reset_check $(CHECK_BUILD)/reset/other_grade.log $(CORE_PERIOD_PS) \
		> $(CHECK_BUILD)/reset/other_grade_period.log
	@grep '^PASS\|^FAIL\|^RESET CHECK' $(CHECK_BUILD)/reset/sim.log || true
	$(call expect_failure,$(CHECK_BUILD)/reset/skip_cfg.log,^FAIL reset_known axi_bvalid:)
	$(call expect_failure,$(CHECK_BUILD)/reset/other_grade_period.log,^FAIL reset_check core period: [0-9.]* ps)
	@bash scripts/core_period.sh reset_check $(CHECK_BUILD)/reset/sim.log $(CORE_PERIOD_PS)
	@grep -q '^RESET CHECK PASS' $(CHECK_BUILD)/reset/sim.log && grep -q '^exit 0$$' $(CHECK_BUILD)/reset/sim.log \
		|| { echo "FAIL reset_check: see $(CHECK_BUILD)/reset/sim.log"; exit 1; }

# clock trees
# One session a mode and corner, since a generated clock's latency mixes corners in a shared one. The bad input
# takes one register off the tree.
CLOCK_RUNS = func_slow func_typical func_fast shift_slow shift_typical shift_fast
CLOCK_ENV = CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_WORK=$(CHECK_BUILD)/clock

$(CHECK_BUILD)/clock/%.log: FORCE
	@mkdir -p $(@D)
	-$(CLOCK_ENV) CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) \
		timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init scripts/clock_check.tcl > $@ 2>&1; echo "exit $$?" >> $@

$(CHECK_BUILD)/clock/case.log: FORCE
	@mkdir -p $(@D)
	-$(CLOCK_ENV) CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_CASE=tests/cases/clock_sink_off_tree.tcl \
		timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init scripts/clock_check.tcl > $@ 2>&1; echo "exit $$?" >> $@

clock-check: $(foreach run,$(CLOCK_RUNS),$(CHECK_BUILD)/clock/$(run).log) $(CHECK_BUILD)/clock/case.log
	@echo "clock trees of $(CLOCK_DEF)"
	@for run in $(CLOCK_RUNS); do grep '^PASS\|^FAIL\|^note' $(CHECK_BUILD)/clock/$$run.log; done
	$(call expect_failure,$(CHECK_BUILD)/clock/case.log,^FAIL clock func slow core_clk skew:)
	@for run in $(CLOCK_RUNS); do grep -q '^exit 0$$' $(CHECK_BUILD)/clock/$$run.log \
		|| { echo "FAIL clock_check: $$run, see $(CHECK_BUILD)/clock/$$run.log"; exit 1; }; done

# cell mix
# The bad input swaps every cell to SLVT and adds hold buffers for a tenth of the area.
cell-check: $(FLOW_BUILD)/9_detail_place.odb
	@mkdir -p $(CHECK_BUILD)/cells
	-CELL_DEF=$(CELL_DEF) CELL_SPARES=$(SPARE_INVENTORY) CELL_HOLD_REPAIRED=$(CELL_HOLD_REPAIRED) \
		$(OPENROAD) -exit -no_init scripts/cell_check.tcl > $(CHECK_BUILD)/cells/cells.log 2>&1; \
		echo "exit $$?" >> $(CHECK_BUILD)/cells/cells.log
	-CELL_DEF=$(CELL_DEF) CELL_SPARES=$(SPARE_INVENTORY) CELL_CASE=tests/cases/cells_bad_mix.tcl \
		$(OPENROAD) -exit -no_init scripts/cell_check.tcl > $(CHECK_BUILD)/cells/case.log 2>&1
	@echo "cell mix of $(CELL_DEF), no constraints read, no core period"
	@grep '^PASS\|^FAIL' $(CHECK_BUILD)/cells/cells.log || true
	$(call expect_failure,$(CHECK_BUILD)/cells/case.log,^FAIL cells slvt_share:)
	$(call expect_failure,$(CHECK_BUILD)/cells/case.log,^FAIL cells hold_buffer_area: [0-9])
	@grep -q '^exit 0$$' $(CHECK_BUILD)/cells/cells.log || { echo "FAIL cell_check: see $(CHECK_BUILD)/cells/cells.log"; exit 1; }

# spare cells at every stage
# Each layout saved from the spare stage on keeps every spare at its master, site and orientation, fixed. The bad
# input resizes one spare flip-flop on the final layout.
SPARE_INVENTORY = $(FLOW_BUILD)/spares.txt
SPARE_DEFS = $(foreach stage,8_spares 9_detail_place 10_cts_tree 10_cts_func 10_cts 11_global_route_shift 11_global_route \
	12_detail_route_wires 12_detail_route 13_final,$(FLOW_BUILD)/$(stage).def) $(FLOW_BUILD)/final/final.def

spare-check: $(FLOW_BUILD)/13_final.odb
	@mkdir -p $(CHECK_BUILD)/spares
	@rm -f $(CHECK_BUILD)/spares/*.log
	@for def in $(SPARE_DEFS); do \
		log=$(CHECK_BUILD)/spares/$$(basename $$def .def).log; \
		CELL_DEF=$$def CELL_SPARES=$(SPARE_INVENTORY) CELL_SPARES_ONLY=1 \
			$(OPENROAD) -exit -no_init scripts/cell_check.tcl > $$log 2>&1; echo "exit $$?" >> $$log; \
		echo "$$(basename $$def): $$(grep -m1 '^PASS cells spares\|^FAIL cells spares' $$log || echo 'no verdict')"; \
	done
	-CELL_DEF=$(FLOW_BUILD)/final/final.def CELL_SPARES=$(SPARE_INVENTORY) CELL_SPARES_ONLY=1 CELL_CASE=tests/cases/spare_resized.tcl \
		$(OPENROAD) -exit -no_init scripts/cell_check.tcl > $(CHECK_BUILD)/spares/case.log 2>&1
	$(call expect_failure,$(CHECK_BUILD)/spares/case.log,^FAIL cells spares: spare_0_dff_0 is SDFHx2_ASAP7_75t_R)
	@for def in $(SPARE_DEFS); do \
		log=$(CHECK_BUILD)/spares/$$(basename $$def .def).log; \
		grep -q '^PASS cells spares' $$log && grep -q '^exit 0$$' $$log || { echo "FAIL spare_check: see $$log"; exit 1; }; \
	done
