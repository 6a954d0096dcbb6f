ifndef TOOLS_BENCH_MK
TOOLS_BENCH_MK := 1

include tools/flow.mk

.PHONY: bench-unknown bench-random-words

$(BENCH_BUILD)/files.f: $(BENCH_FILES) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BENCH_BUILD)/case_files.f: $(BENCH_CASE_FILES) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_CASE_FILES) > $@

# unknown start
# Every run of the sign-off list and of the extra bench once in four states, with registers and memories at X
# until written. Then walk_race on the case copy, which must fail although that run ends with exit 0, and each
# extra run on its own case copy, which must fail with the line of tests/cases/bench_extra_cases.txt.
bench-unknown: $(BENCH_BUILD)/files.f $(BENCH_BUILD)/case_files.f
	bash scripts/bench_runs.sh $(BENCH_BUILD)/unknown 1 $(SIM_RUN) -f $(BENCH_BUILD)/files.f --top p2p_tb --seed 1 \
		$(BENCH_PERIOD)
	-timeout 600 $(SIM_RUN) -f $(BENCH_BUILD)/case_files.f --top p2p_tb --seed 1 +test=walk_race $(BENCH_PERIOD) \
		> $(BENCH_BUILD)/unknown_case.log 2>&1 < /dev/null; echo "exit $$?" >> $(BENCH_BUILD)/unknown_case.log
	@if bash scripts/bench_verdict.sh $(BENCH_BUILD)/unknown_case.log > /dev/null; then \
		echo "FAIL bench case: walk_race passed on the case copy"; exit 1; fi
	@grep -q 'BENCH FAIL walk race: no progress' $(BENCH_BUILD)/unknown_case.log \
		|| { echo "FAIL bench case: walk_race failed for another reason, see $(BENCH_BUILD)/unknown_case.log"; exit 1; }
	@echo "bad case shown: $$(bash scripts/bench_verdict.sh $(BENCH_BUILD)/unknown_case.log | cut -c1-120)"
	bash scripts/bench_cases.sh $(BENCH_BUILD)/unknown_cases $(BENCH_BUILD)/files.f $(SIM_RUN) -f @FILES@ --top p2p_tb \
		--seed 1 $(BENCH_PERIOD)

# random start, every word
# The design under the bench runs in two states from random registers and a value drawn for each memory word,
# which the two-state bench build can't give.
bench-random-words: $(BENCH_BUILD)/files.f
	bash scripts/bench_runs.sh $(BENCH_BUILD)/random_words "$(BENCH_SEEDS)" $(SIM_RUN) -f $(BENCH_BUILD)/files.f \
		--top p2p_tb --seed 1 --two-state=random:@SEED@ --two-state-module helmsley_p2p $(BENCH_PERIOD)

endif
