ifndef TOOLS_FLOW_MK
TOOLS_FLOW_MK := 1

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr

# synthesis: output folder, constraints, then the RTL files
SYNTH_RUN ?= $(SYNTH_TOOL) tools/synth.tcl

# one layout stage, a script of OpenROAD commands
PNR_RUN ?= FLOW_HOOKS=tools/hooks.tcl $(PNR_TOOL) -exit
# files of this folder that every layout stage reads, for the stamps
PNR_FILES ?= tools/hooks.tcl tools/flow.mk

endif

# simulator, run from the project's root; file lists, top and plusargs follow
SIM_RUN ?= poppy sim --threads 4 -nospecify
