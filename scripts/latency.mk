# limit of the hit latency from the ingress FIFO read to the egress port register in core cycles, as the
# Interface specification gives it in Throughput and latency
LATENCY_LIMIT ?= 9
LATENCY_BUILD = build/latency
LATENCY_MONITOR = tests/latency/latency_monitor.sv
LATENCY_TESTS ?= latency workload
LATENCY_CASE ?= tests/cases/latency_egress_stage.sed
LATENCY_CASE_FILE ?= rtl/p2p_egress.sv
LATENCY_CASE_FILES = $(patsubst $(LATENCY_CASE_FILE),$(LATENCY_BUILD)/case/$(notdir $(LATENCY_CASE_FILE)),$(BENCH_FILES))
LATENCY_ARGS = +verilator+seed+1 $(BENCH_PERIOD)
# The C++ is compiled without optimization, which builds in a fifth of the time, and the runs are short.
LATENCY_COMPILE = -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0

.PHONY: latency latency-case

# the sign-off bench with the monitor bound into the design
$(LATENCY_BUILD)/bench/Vp2p_tb: $(BENCH_FILES) $(LATENCY_MONITOR) design.json
	$(call bench_verilate,$(@D),$(BENCH_FILES) $(LATENCY_MONITOR),$(LATENCY_COMPILE))

$(LATENCY_BUILD)/case_bench/Vp2p_tb: $(LATENCY_CASE_FILES) $(LATENCY_MONITOR) design.json
	$(call bench_verilate,$(@D),$(LATENCY_CASE_FILES) $(LATENCY_MONITOR),$(LATENCY_COMPILE))

# the latency and workload runs of the sign-off list, each judged against the limit
latency: $(LATENCY_BUILD)/bench/Vp2p_tb
	@rc=0; for test in $(LATENCY_TESTS); do \
		timeout 600 $< +test=$$test $(LATENCY_ARGS) < /dev/null > $(LATENCY_BUILD)/$$test.log 2>&1; \
		echo "exit $$?" >> $(LATENCY_BUILD)/$$test.log; \
		bash scripts/latency_check.sh $(LATENCY_BUILD)/$$test.log $(LATENCY_LIMIT) || rc=1; \
	done; exit $$rc

# bad input
# The case copy of the RTL starts the egress one cycle after a release into its empty queue.
$(LATENCY_BUILD)/case/$(notdir $(LATENCY_CASE_FILE)): $(LATENCY_CASE_FILE) $(LATENCY_CASE)
	@mkdir -p $(@D)
	sed -f $(LATENCY_CASE) $< > $@
	@if cmp -s $< $@; then echo "FAIL latency case: $(LATENCY_CASE) changes nothing in $<"; exit 1; fi

# The RTL's own hit check fails there too and would stop the run at once, so the run goes on past its errors
# and the monitor must be what fails the check.
latency-case: $(LATENCY_BUILD)/case_bench/Vp2p_tb
	timeout 600 $< +test=latency $(LATENCY_ARGS) +verilator+error+limit+1000 < /dev/null \
		> $(LATENCY_BUILD)/case/latency.log 2>&1; echo "exit $$?" >> $(LATENCY_BUILD)/case/latency.log
	@if bash scripts/latency_check.sh $(LATENCY_BUILD)/case/latency.log $(LATENCY_LIMIT) \
		> $(LATENCY_BUILD)/case/check.log 2>&1; then \
		echo "FAIL latency case: the check passed the case copy, see $(LATENCY_BUILD)/case/check.log"; exit 1; fi
	@grep -q '^FAIL latency: max .* above the limit' $(LATENCY_BUILD)/case/check.log \
		|| { echo "FAIL latency case: the limit was not what failed, see $(LATENCY_BUILD)/case/check.log"; exit 1; }
	@echo "bad case shown: $$(grep -m1 '^FAIL latency: max' $(LATENCY_BUILD)/case/check.log)"
