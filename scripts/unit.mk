UNIT_BUILD = build/unit
UNIT_TOPS = tb_front clkrst_tb counters_tb csr_tb ingress_tb top_smoke_tb egress_tb miss_tb
UNIT_FILES = $(RTL_FILES) $(sort $(wildcard rtl/macros/*.v)) $(sort $(wildcard tb/cells/*.v)) tests/unit/core_clock.sv
UNIT_CASE ?= tests/cases/unit_counter_high_flag.sed
UNIT_CASE_FILE ?= rtl/p2p_counters.sv
UNIT_CASE_TOP ?= counters_tb
UNIT_CASE_LINE ?= ^FAIL counters_tb: ERROR: across bit 32 below the top word

.PHONY: unit

# bad input
# The case copy of the counters loses the high part's all-ones flag when a carry brings that part to FFFF.
$(UNIT_BUILD)/case/$(notdir $(UNIT_CASE_FILE)): $(UNIT_CASE_FILE) $(UNIT_CASE)
	@mkdir -p $(@D)
	sed -f $(UNIT_CASE) $< > $@
	@if cmp -s $< $@; then echo "FAIL unit case: $(UNIT_CASE) changes nothing in $<"; exit 1; fi

# unit benches
# Every unit bench on the RTL at the grade's core period, then the counters bench on the case copy, which must fail
# with the line named above.
unit: $(UNIT_BUILD)/case/$(notdir $(UNIT_CASE_FILE))
	@echo "unit benches at core period $(CORE_PERIOD_PS) ps"
	bash scripts/unit_runs.sh $(UNIT_BUILD)/rtl "$(UNIT_TOPS)" $(UNIT_FILES)
	@if bash scripts/unit_runs.sh $(UNIT_BUILD)/case $(UNIT_CASE_TOP) \
		$(patsubst $(UNIT_CASE_FILE),$<,$(UNIT_FILES)) > $(UNIT_BUILD)/case.log 2>&1; then \
		echo "FAIL unit case: $(UNIT_CASE_TOP) passed on the case copy, see $(UNIT_BUILD)/case.log"; exit 1; fi
	@grep -q '$(UNIT_CASE_LINE)' $(UNIT_BUILD)/case.log \
		|| { echo "FAIL unit case: '$(UNIT_CASE_LINE)' not in $(UNIT_BUILD)/case.log"; exit 1; }
	@echo "bad case shown: $$(grep -m1 '$(UNIT_CASE_LINE)' $(UNIT_BUILD)/case.log)"
