ifndef TOOLS_EQUIV_MK
TOOLS_EQUIV_MK := 1

EQUIV_RUN ?= eqcheck
EQUIV_NETLIST ?= $(FLOW_BUILD)/final/final.v
EQUIV_CASE ?= tests/cases/equiv_gate_flip.sed
EQUIV_THREADS ?= 4
# A run that reaches this limit ends as no answer (exit 2) and fails, so the whole target stays under 15 minutes.
EQUIV_WALL ?= 780

# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the real build folder
# with every input one folder below.
EQUIV_ROOT = $(shell readlink -f $(FLOW_BUILD))
EQUIV_DIR = $(FLOW_BUILD)/equiv
EQUIV_STAGES = $(FLOW_BUILD)/synth/stages

EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach name,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(EQUIV_LIB_DIR)/$(name).lib)
EQUIV_CLOCKS := core_clk pcie_clk scan_clk

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list = [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(foreach item,$(1),'$(item)')))]

# reference
# The RTL ties scan_out low, while the netlist carries the stitched chains there, so the port leaves both sides.
$(EQUIV_DIR)/ref.v: $(RTL_FILES) tools/equiv.mk
	@mkdir -p $(@D)
	gatesyn ref --top helmsley_p2p $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --threads $(EQUIV_THREADS) \
		--findings $(@D)/ref.findings -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

# netlist copy without the scan outputs
# The port buffers that drive them are left with their outputs open.
# $(1) netlist, $(2) name of the copy, $(3) extra sed script
define equiv_netlist
	sed -e '/^ *scan_out,$$/d' -e '/^ *output \[15:0\] scan_out;$$/d' -e '/^ *assign scan_out\[[0-9]*\] = /d' \
		-e 's/\.Y(scan_out\[[0-9]*\])/.Y()/' \
		$(if $(3),-f $(3)) $(1) > $(EQUIV_DIR)/$(2).v
	@if grep -q 'scan_out\[' $(EQUIV_DIR)/$(2).v; then echo "equiv: scan_out is left in $(EQUIV_DIR)/$(2).v"; exit 1; fi
endef

# job file
# Three clocks reach the registers, so control_rule is off. scan_en is held low, so every scan register loads D.
define equiv_job
	printf '%s\n' \
		"input_paths:" \
		"  - ['equiv/ref.v', 'equiv/ref.v.boxes']" \
		"  - ['equiv/$(1).v', 'equiv/ref.v.boxes']" \
		"verilog_design1_top: 'helmsley_p2p'" \
		"verilog_design2_top: 'helmsley_p2p'" \
		"liberty_files: $(call equiv_list,$(EQUIV_LIBS))" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: $(call equiv_list,$(EQUIV_CLOCKS))" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"ignored_cells: ['TAPCELL_ASAP7_75t_R']" \
		"hints: ['synth/stages']" \
		"threads: $(EQUIV_THREADS)" \
		"budget_wall_s: $(EQUIV_WALL)" \
		"report_json: 'equiv/$(1).json'" \
		"log_file: 'equiv/$(1).log'" \
		> $(EQUIV_DIR)/$(1).yaml
endef

equiv_run = ( cd $(EQUIV_ROOT) && $(EQUIV_RUN) --config equiv/$(1).yaml > equiv/$(1).out 2>&1 )

.PHONY: equiv equiv-case equiv-inputs

# The netlist is never built from here, so a missing one fails the target.
equiv-inputs:
	@test -f $(EQUIV_NETLIST) || { echo "equiv: $(EQUIV_NETLIST) is missing"; exit 1; }
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "equiv: $(EQUIV_STAGES) is missing, redo make synth"; exit 1; }

# Only exit 0 passes. A time-out or any other answer fails.
equiv: equiv-inputs $(EQUIV_DIR)/ref.v
	$(call equiv_netlist,$(EQUIV_NETLIST),final)
	$(call equiv_job,final)
	@start=$$(date +%s); $(call equiv_run,final); status=$$?; \
		echo "equiv: eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
		tail -5 $(EQUIV_DIR)/final.out; test $$status -eq 0

# The check must find the gate changed by the sed script in tests/cases, and answer not equivalent (exit 1).
equiv-case: equiv-inputs $(EQUIV_DIR)/ref.v
	$(call equiv_netlist,$(EQUIV_NETLIST),final)
	$(call equiv_netlist,$(EQUIV_NETLIST),case,$(EQUIV_CASE))
	@if cmp -s $(EQUIV_DIR)/case.v $(EQUIV_DIR)/final.v; then echo "equiv: $(EQUIV_CASE) changed nothing"; exit 1; fi
	$(call equiv_job,case)
	@start=$$(date +%s); $(call equiv_run,case); status=$$?; \
		echo "equiv: eqcheck exit $$status on $(EQUIV_CASE) after $$(( $$(date +%s) - start )) s"; \
		tail -5 $(EQUIV_DIR)/case.out; test $$status -eq 1

endif
