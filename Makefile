include flow/flow.mk
include model/model.mk
include scripts/checks.mk

SIGNOFF_CONFIG := signoff/helmsley_p2p.toml
SIGNOFF_CORES ?= 4
SIGNOFF_OUT := build/signoff
PLACED_DEF := $(FLOW_BUILD)/9_detail_place.def

.PHONY: ci function early signoff-lock

# checks of every landing
# The bench, the floorplan and scan targets and the early constraint check. Each step stops the run on a failure.
ci: function place check-floorplan early
	@echo "ci: function, place, check-floorplan and early passed"

signoff-lock:
	signoff lock

# the bench on the RTL; mutants join once every run passes
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/function

# constraints and taps on the placed design
early: $(FLOW_BUILD)/9_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# small picture of the placed design for the README
doc/placement.png: $(FLOW_BUILD)/placement.png
	convert $< -resize 600x600 -colors 32 $@
