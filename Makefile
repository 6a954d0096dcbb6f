include scripts/grade.mk
include flow/flow.mk
include tools/equiv.mk
include model/model.mk
include scripts/checks.mk
include scripts/bench.mk
include scripts/latency.mk
include tools/bench.mk
include scripts/unit.mk
include scripts/eco.mk

SIGNOFF_CORES ?= 4
# --release for a release run: every check, with nothing open. A release compares its figures with
# runs/signoff.csv, which a run of its own has recorded, so it records nothing itself.
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD ?= $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)
SIGNOFF_OUT := build/signoff
PLACED_DEF := $(FLOW_BUILD)/9_detail_place.def

.PHONY: ci grade-ci grade-design bench function early signoff-lock check-route signoff

# checks of every landing
# The bench with coverage and mutants, the unit benches, the bench from an unknown and from random starts
# and with stimulus seeds 1 to 200 (each with its bad case), the hit latency (and its bad case), the flow to GDS, equivalence of the final
# netlist to the RTL (and its bad case), the floorplan and scan targets, router violations and slack, the final
# report's clock edge, SRAM hold and annotation bad cases, the spare cells at every stage (and their bad case), and
# the early constraint check. Each step stops the
# run on a failure.
# The 1.2 GHz grade follows with its own lock, design and bench checks, its seed sweep, its flow to GDS, router and slack gate
# equivalence and spare cells; coverage and mutants stay with the default grade, whose RTL and bench are the same.
ci: grade-design function unit bench-unknown bench-random bench-random-case bench-seeds bench-seeds-case latency \
	latency-case gds equiv equiv-case check-floorplan check-route check-final-cases spare-check early
	$(MAKE) GRADE=helmsley_p2p_g12 grade-ci
	@echo "ci: grade-design, function, unit, bench-unknown, bench-random, bench-random-case, bench-seeds, bench-seeds-case, latency, latency-case, gds, equiv, equiv-case, check-floorplan, check-route, check-final-cases, spare-check, early and the 1.2 GHz grade's bench, bench-seeds, gds, equiv, check-route and spare-check passed"

# the second grade's checks of every landing, run with GRADE set
grade-ci: bench bench-seeds gds equiv check-route spare-check
	@echo "grade-ci $(GRADE): bench, bench-seeds, gds, equiv, check-route and spare-check passed at $(CORE_PERIOD_PS) ps"

# the 1.2 GHz grade's design description is design.json at its period, and must be rebuilt after a change there
grade-design:
	python3 scripts/grade_design.py 0.8333 design_g12.json --check
	@if python3 scripts/grade_design.py 0.8333 design.json --check > /dev/null 2>&1; then \
		echo "FAIL grade design case: design.json passed as the 1.2 GHz description"; exit 1; \
	else echo "bad case shown: design.json is not the 1.2 GHz description"; fi

signoff-lock:
	signoff lock

# the bench on the RTL alone
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/$(GRADE)_bench

# the bench on the RTL, its coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(GRADE)_function

# constraints and taps on the placed design
early: $(FLOW_BUILD)/9_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/$(GRADE)_early

# small pictures of the placed and the routed design for the documents
doc/placement.png: $(FLOW_BUILD)/placement.png
	convert $< -resize 600x600 -colors 32 $@

doc/layout.png: $(FLOW_BUILD)/routed.png
	convert $< -resize 600x600 -colors 48 $@

# the same picture of the grade's routed build, and its placement with the spare groups marked, for a run
# record: make run-picture RUN=r18 [GRADE=...]
.PHONY: run-picture
run-picture: $(FLOW_BUILD)/routed.png $(FLOW_BUILD)/spares.png
	@test -n "$(RUN)" || { echo "run-picture needs RUN=rNN"; exit 1; }
	convert $(FLOW_BUILD)/routed.png -resize 600x600 -colors 48 runs/$(RUN)_layout.png
	convert $(FLOW_BUILD)/spares.png -resize 600x600 -colors 32 runs/$(RUN)_spares.png

# routed build: no router violation and no negative worst slack, and the bad case in tests/cases must fail
check-route: $(FLOW_BUILD)/13_final.odb
	bash scripts/check_route.sh $(FLOW_BUILD)
	@if bash scripts/check_route.sh tests/cases/route_bad > $(FLOW_BUILD)/logs/check_route_bad.log 2>&1; then \
		echo "check_route passed tests/cases/route_bad"; exit 1; \
	else grep "^FAIL" $(FLOW_BUILD)/logs/check_route_bad.log; fi

# a whole sign-off of the level, recorded in runs/signoff.csv, then the project's own measurements on the
# routed layout, which run whatever sign-off found; the target fails if either does
signoff: gds
	rc=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(GRADE) || rc=1; \
	$(MAKE) -j 4 own-checks check-route check-floorplan hold-guard CELL_HOLD_REPAIRED=1 || rc=1; exit $$rc
