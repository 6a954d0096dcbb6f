MODEL_DIR := build/model
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# verifier from a model, optionally with one constant changed
define model_build
	mkdir -p $(MODEL_DIR)
	sed $(2) model/$(1).m > $(MODEL_DIR)/$(3).m
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(3).c $(MODEL_DIR)/$(3).m
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(3) $(MODEL_DIR)/$(3).c -lpthread
endef

# a variant without one rule must fail with the named message
define model_expect
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || true
	grep -q '$(2)' $(MODEL_DIR)/$(1).log
	@echo "$(1): failed as expected ($(2))"
endef

define model_pass
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1
	grep -q 'No error found' $(MODEL_DIR)/$(1).log
	@grep -E 'states, ' $(MODEL_DIR)/$(1).log | sed 's/^/$(1): /'
endef

.PHONY: model model-walk model-pipeline

model: model-walk model-pipeline

model-walk:
	$(call model_build,walk_messages,'',walk_messages)
	$(call model_pass,walk_messages)
	$(call model_build,walk_messages,'s/WALKER_RULE: 2;/WALKER_RULE: 0;/',walk_messages_any_order)
	$(call model_expect,walk_messages_any_order,walk answer for an entry that is not outstanding)
	$(call model_build,walk_messages,'s/WALKER_RULE: 2;/WALKER_RULE: 1;/',walk_messages_flush_in_order)
	$(call model_expect,walk_messages_flush_in_order,flush answer while running)
	$(call model_build,walk_messages,'s/FREE_IDLE_AT_MARK: true;/FREE_IDLE_AT_MARK: false;/',walk_messages_idle_kept)
	$(call model_expect,walk_messages_idle_kept,invalidated entry left after completion)

model-pipeline:
	$(call model_build,pipeline,'',pipeline)
	$(call model_pass,pipeline)
	$(call model_build,pipeline,'s/MERGE_BYPASS: true;/MERGE_BYPASS: false;/',pipeline_no_merge_bypass)
	$(call model_expect,pipeline_no_merge_bypass,one walk per page)
	$(call model_build,pipeline,'s/HOLD_MATCHED: true;/HOLD_MATCHED: false;/',pipeline_no_hold)
	$(call model_expect,pipeline_no_hold,miss merged into a freed walk entry)
	$(call model_build,pipeline,'s/DEPENDENCY_BYPASS: true;/DEPENDENCY_BYPASS: false;/',pipeline_no_dependency_bypass)
	$(call model_expect,pipeline_no_dependency_bypass,dependency on an earlier posted write)
