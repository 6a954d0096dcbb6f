# limit of the hit latency from the ingress FIFO read to the egress port register in core cycles, as the
# Interface specification gives it in Throughput and latency
LATENCY_LIMIT ?= 9
LATENCY_BUILD = build/latency
LATENCY_MONITOR = tests/latency/latency_monitor.sv
LATENCY_TESTS ?= latency workload
LATENCY_ARGS = +verilator+seed+1 $(BENCH_PERIOD)
# The C++ is compiled without optimization, which builds in a fifth of the time, and the runs are short.
LATENCY_COMPILE = -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0

.PHONY: latency

# the sign-off bench with the monitor bound into the design
$(LATENCY_BUILD)/bench/Vp2p_tb: $(BENCH_FILES) $(LATENCY_MONITOR) design.json
	$(call bench_verilate,$(@D),$(BENCH_FILES) $(LATENCY_MONITOR),$(LATENCY_COMPILE))

# the latency and workload runs of the sign-off list, each judged against the limit
latency: $(LATENCY_BUILD)/bench/Vp2p_tb
	@rc=0; for test in $(LATENCY_TESTS); do \
		timeout 600 $< +test=$$test $(LATENCY_ARGS) < /dev/null > $(LATENCY_BUILD)/$$test.log 2>&1; \
		echo "exit $$?" >> $(LATENCY_BUILD)/$$test.log; \
		bash scripts/latency_check.sh $(LATENCY_BUILD)/$$test.log $(LATENCY_LIMIT) || rc=1; \
	done; exit $$rc
