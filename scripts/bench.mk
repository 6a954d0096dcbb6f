BENCH_BUILD = build/bench
BENCH_SEEDS ?= 1 2 3
BENCH_PERIOD ?= +period_ns=$(CORE_PERIOD_NS)
BENCH_CASE ?= tests/cases/bench_merge_ungated.sed
BENCH_CASE_FILE ?= rtl/p2p_miss.sv
# the extra bench runs of the sign-off configuration join the sign-off list
export BENCH_CONFIG = $(SIGNOFF_CONFIG)

RTL_FILES ?= rtl/p2p_pkg.sv $(filter-out rtl/p2p_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_FILES = $(RTL_FILES) $(sort $(wildcard rtl/macros/*.v)) $(sort $(wildcard tb/cells/*.v)) $(BENCH_TB)
BENCH_CASE_FILES = $(patsubst $(BENCH_CASE_FILE),$(BENCH_BUILD)/case/$(notdir $(BENCH_CASE_FILE)),$(BENCH_FILES))

.PHONY: bench-random bench-random-case

# bad input
# The case copy of the RTL takes back the miss qualifier of the merge compare, with which idle_replay fails.
$(BENCH_BUILD)/case/$(notdir $(BENCH_CASE_FILE)): $(BENCH_CASE_FILE) $(BENCH_CASE)
	@mkdir -p $(@D)
	sed -f $(BENCH_CASE) $< > $@
	@if cmp -s $< $@; then echo "FAIL bench case: $(BENCH_CASE) changes nothing in $<"; exit 1; fi

# two-state bench build
# Registers and memories start random with +verilator+rand+reset+2, but a memory gets one value in every word.
# $(1) build folder, $(2) files, $(3) further options
define bench_verilate
	@rm -rf $(1)
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SIDEEFFECT --timescale 1ns/1ps \
		--assert --x-initial unique --x-assign unique -O3 -j 4 --top-module p2p_tb -Mdir $(1) $(3) $(2) \
		> $(1)/build.log 2>&1 || { grep -m20 '%Error' $(1)/build.log; exit 1; }
endef

$(BENCH_BUILD)/random/obj/Vp2p_tb: $(BENCH_FILES) design.json
	$(call bench_verilate,$(@D),$(BENCH_FILES))

$(BENCH_BUILD)/random_case/obj/Vp2p_tb: $(BENCH_CASE_FILES) design.json
	$(call bench_verilate,$(@D),$(BENCH_CASE_FILES))

# random start
# Every run of the sign-off list and of the extra bench once a seed, from random registers and memories.
bench-random: $(BENCH_BUILD)/random/obj/Vp2p_tb
	bash scripts/bench_runs.sh $(BENCH_BUILD)/random "$(BENCH_SEEDS)" $< +verilator+rand+reset+2 +verilator+seed+@SEED@ \
		$(BENCH_PERIOD)

# The same runs on the case copy, one seed, must fail with idle_replay among the failures.
bench-random-case: $(BENCH_BUILD)/random_case/obj/Vp2p_tb
	@if bash scripts/bench_runs.sh $(BENCH_BUILD)/random_case 1 $< +verilator+rand+reset+2 +verilator+seed+@SEED@ \
		$(BENCH_PERIOD) > $(BENCH_BUILD)/random_case.log 2>&1; then \
		echo "FAIL bench case: every run passed on the case copy, see $(BENCH_BUILD)/random_case.log"; exit 1; fi
	@grep -q '^FAIL idle_replay' $(BENCH_BUILD)/random_case.log \
		|| { echo "FAIL bench case: idle_replay did not fail, see $(BENCH_BUILD)/random_case.log"; exit 1; }
	@echo "bad case shown: $$(grep -m1 '^FAIL idle_replay' $(BENCH_BUILD)/random_case.log)"
	@grep '^bench:' $(BENCH_BUILD)/random_case.log

# stimulus seeds
# Every run of the list with bench seeds 1 to 200. The failing runs must be exactly the misses listed for the
# grade's period, each with its cause.
BENCH_SWEEP_SEEDS ?= $(shell seq 1 200)
BENCH_SEED_MISSES ?= tests/cases/bench_seed_misses.txt

.PHONY: bench-seeds bench-seeds-case

bench-seeds: $(BENCH_BUILD)/random/obj/Vp2p_tb
	bash scripts/bench_seeds.sh $(BENCH_BUILD)/seeds_$(GRADE) "$(BENCH_SWEEP_SEEDS)" $< +verilator+rand+reset+2 \
		$(BENCH_PERIOD)
	python3 scripts/bench_seed_misses.py $(BENCH_BUILD)/seeds_$(GRADE)/summary.txt $(BENCH_SEED_MISSES) \
		$(CORE_PERIOD_PS)

# The case copy with seeds 1 to 3 must fail the comparison, with idle_replay among the unlisted failures.
bench-seeds-case: $(BENCH_BUILD)/random_case/obj/Vp2p_tb
	bash scripts/bench_seeds.sh $(BENCH_BUILD)/seeds_case_$(GRADE) "1 2 3" $< +verilator+rand+reset+2 \
		$(BENCH_PERIOD) > $(BENCH_BUILD)/seeds_case_$(GRADE).log 2>&1
	@if python3 scripts/bench_seed_misses.py $(BENCH_BUILD)/seeds_case_$(GRADE)/summary.txt $(BENCH_SEED_MISSES) \
		$(CORE_PERIOD_PS) >> $(BENCH_BUILD)/seeds_case_$(GRADE).log 2>&1; then \
		echo "FAIL bench seeds case: the case copy matched the listed misses, see $(BENCH_BUILD)/seeds_case_$(GRADE).log"; \
		exit 1; fi
	@grep -q '^FAIL bench seeds: idle_replay seed' $(BENCH_BUILD)/seeds_case_$(GRADE).log \
		|| { echo "FAIL bench seeds case: idle_replay is not among the unlisted failures"; exit 1; }
	@echo "bad case shown: $$(grep -m1 '^FAIL bench seeds: idle_replay seed' $(BENCH_BUILD)/seeds_case_$(GRADE).log | cut -c1-120)"
