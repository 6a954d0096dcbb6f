UNIT_BUILD = build/unit
UNIT_TOPS = tb_front clkrst_tb counters_tb csr_tb ingress_tb top_smoke_tb egress_tb miss_tb
UNIT_FILES = $(RTL_FILES) $(sort $(wildcard rtl/macros/*.v)) $(sort $(wildcard tb/cells/*.v)) tests/unit/core_clock.sv

# bad inputs
# The counters copy loses the high part's all-ones flag when a carry brings that part to FFFF.
UNIT_CASE ?= tests/cases/unit_counter_high_flag.sed
UNIT_CASE_FILE ?= rtl/p2p_counters.sv
UNIT_CASE_TOP ?= counters_tb
UNIT_CASE_LINE ?= ^FAIL counters_tb: ERROR: across bit 32 below the top word

# The egress copy inverts xb_valid in the room test, so a read waits for the registered xb_ready even with the
# port register empty (mutant 108 of the r15 draw).
UNIT_EGRESS_CASE ?= tests/cases/unit_egress_room.sed
UNIT_EGRESS_LINE ?= ^FAIL egress_tb: ERROR: cycle [0-9]*: rd_valid 0, the schedule reads 1

# The miss unit copy lets a free walk entry match at S4, so a miss merges into a freed walk that still holds
# its key (mutant 24 of the r15 draw).
UNIT_MISS_CASE ?= tests/cases/unit_miss_free_match.sed
UNIT_MISS_LINE ?= ^FAIL miss_tb: ERROR: cycle [0-9]*: miss of sb row 64 .* merged into walk 0

.PHONY: unit

# unit benches
# Every unit bench on the RTL at the grade's core period, then the counters, egress and miss unit benches on
# their broken copies, each of which must fail with the line named above.
unit:
	@echo "unit benches at core period $(CORE_PERIOD_PS) ps"
	bash scripts/unit_runs.sh $(UNIT_BUILD)/rtl "$(UNIT_TOPS)" $(UNIT_FILES)
	@bash scripts/unit_case.sh $(UNIT_BUILD)/case $(UNIT_CASE) $(UNIT_CASE_FILE) $(UNIT_CASE_TOP) \
		'$(UNIT_CASE_LINE)' $(UNIT_FILES)
	@bash scripts/unit_case.sh $(UNIT_BUILD)/egress_case $(UNIT_EGRESS_CASE) rtl/p2p_egress.sv egress_tb \
		'$(UNIT_EGRESS_LINE)' $(UNIT_FILES)
	@bash scripts/unit_case.sh $(UNIT_BUILD)/miss_case $(UNIT_MISS_CASE) rtl/p2p_miss.sv miss_tb \
		'$(UNIT_MISS_LINE)' $(UNIT_FILES)
