SHELL := /bin/bash
SIGNOFF_JOBS ?= 4
LEVELS := bank merge engine

include flow/Makefile.partition
include flow/Makefile.engine
include flow/Makefile.route
include flow/Makefile.eco
include flow/Makefile.handoff

BANK_BASE := build/flow/bank/results/asap7/bank/base
MERGE_BASE := build/flow/merge/results/asap7/merge/base
ENGINE_BASE := build/flow/engine/results/asap7/engine/base

.PHONY: test ci model model-test function early design-files provisional-views engine-synth-early
.PHONY: signoff signoff-bank signoff-merge signoff-engine engine-build checks

# continuous integration
test: ci

ci: model-test design-files eco-model-test eco-designs
	$(MAKE) --no-print-directory -j 4 function-bank function-merge function-engine ci-flow $(CI_REVISION_BENCHES)
	$(MAKE) --no-print-directory early

model-test:
	python3 -m pytest -q model

design-files:
	python3 scripts/design_files.py
	git diff --exit-code designs

# bench, coverage and mutants of each level
function: $(addprefix function-,$(LEVELS))
function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/$*.function

# provisional partition views, sized as placed, until the partitions are routed
PROVISIONAL_VIEWS := $(CURDIR)/build/views/provisional
provisional-views:
	mkdir -p $(PROVISIONAL_VIEWS)
	cd $(PROVISIONAL_VIEWS) && python3 $(CURDIR)/flow/engine/provisional_views.py 127.656 88.0 39.312 246.24

engine-synth-early: provisional-views
	$(MAKE) --no-print-directory engine-synth BANK_VIEWS=$(PROVISIONAL_VIEWS) MERGE_VIEWS=$(PROVISIONAL_VIEWS)

# the main partition through placement, held to its floorplan and scan targets
ci-flow: bank-place merge-synth engine-synth-early
	python3 scripts/checks/floorplan_check.py bank --odb $(BANK_BASE)/3_place.odb

# constraints of every level before routing
early: early-bank early-merge early-engine
early-bank: bank-place
	signoff run signoff/bank.toml --early $(BANK_BASE)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/bank.early
early-merge: merge-synth
	signoff run signoff/merge.toml --early $(MERGE_BASE)/1_2_yosys.v -j $(SIGNOFF_JOBS) --out build/signoff/merge.early
early-engine: engine-synth-early
	signoff run signoff/engine.toml --early $(ENGINE_BASE)/1_2_yosys.v -j $(SIGNOFF_JOBS) --out build/signoff/engine.early

# functional revisions, each a set of patches on a copy of the frozen base
REVISIONS := exact_match crossed_quote
REVISION_BENCHES := exact_match.bank exact_match.merge exact_match.engine crossed_quote.engine
CI_REVISION_BENCHES := eco-function-exact_match.engine eco-function-crossed_quote.engine
BASE_SOURCES := $(shell find rtl tb model tests/cases constraints -type f -not -path '*__pycache__*' 2>/dev/null) \
    $(wildcard flow/*/*.mk)

.PHONY: eco-function eco-model-test eco-designs

.SECONDEXPANSION:
build/eco/%/src.stamp: $$(wildcard eco/$$*/*.patch) $(BASE_SOURCES)
	rm -rf build/eco/$*/src
	mkdir -p build/eco/$*/src/tests
	cp -r rtl tb model flow constraints build/eco/$*/src/
	cp -r tests/cases build/eco/$*/src/tests/
	for patch in $(filter %.patch,$^); do patch -s -p1 -d build/eco/$*/src < $$patch || exit 1; done
	touch $@

eco-%-src: build/eco/%/src.stamp
	@true

# flow/Makefile.eco names the stamp by its absolute path, which the pattern
# above does not match
$(ECO_ROOT)/build/eco/%/src.stamp: build/eco/%/src.stamp
	@true

# After editing build/eco/NAME/src, this regenerates its cases and rewrites the
# patches. It leaves the tree as it is, because eco-NAME-src would rebuild it
# from the old patches.
eco-%-patches:
	test -f build/eco/$*/src.stamp
	cd build/eco/$*/src && python3 model/make_cases.py > /dev/null
	python3 eco/diff_tree.py . build/eco/$*/src eco/$*

# model tests and case currency of each patched tree
eco-model-test: $(foreach name,$(REVISIONS),build/eco/$(name)/src.stamp)
	for name in $(REVISIONS); do (cd build/eco/$$name/src && python3 -m pytest -q -p no:cacheprovider model) || exit 1; done

eco-designs:
	python3 eco/design_files.py
	git diff --exit-code eco

# bench of each revision on its patched RTL, by level
eco-function: $(addprefix eco-function-,$(REVISION_BENCHES))
eco-function-%: build/eco/$$(basename $$*)/src.stamp
	signoff run signoff/eco/$(basename $*)/$(subst .,,$(suffix $*)).toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco/$*

# protocol models, outside CI
model:
	bash formal/run_models.sh

# every level from a clean checkout to GDS, then the sign-off command, the
# project's own checks and the hand-off views (SIGNOFF_FLAGS=--record renews
# runs/signoff.csv); a level that fails does not stop the others
SIGNOFF_FLAGS ?=
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k signoff-bank signoff-merge signoff-engine signoff-revisions || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory checks-revisions || status=1; \
	$(MAKE) --no-print-directory -k views || status=1; \
	exit $$status

signoff-bank: bank-eco
	signoff run signoff/bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/bank
signoff-merge: merge-eco
	signoff run signoff/merge.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/merge
signoff-engine: engine-build
	signoff run signoff/engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/engine

# The top is built on the routed partitions' views to its GDS and through
# its routed ECO (flow/partition/eco.tcl) in two rounds, the second on the
# first's extraction, whose database sign-off reads.
engine-build: bank-views merge-views
	$(MAKE) --no-print-directory engine-gds
	$(MAKE) --no-print-directory engine-eco
	$(MAKE) --no-print-directory engine-hold

# Early views from the partitions' clock-tree databases let the top be
# placed and routed while the partitions are routed. The routed abstract
# differs (bank's obstructions reach 0.85 um further into its edge margin
# once routed), and the abstracts are inputs of the top's synthesis, so the
# top starts again when the routed views replace the early ones.
.PHONY: early-views
early-views: bank-views-cts merge-views-cts

# Each revision's layout, built by its ECO on the base's routed databases
# (flow/Makefile.eco), signed off with signoff/eco/NAME/LEVEL.layout.toml.
REVISION_LAYOUTS := exact_match.bank exact_match.merge exact_match.engine crossed_quote.engine
.PHONY: signoff-revisions checks-revisions
signoff-revisions: $(addprefix signoff-eco-,$(REVISION_LAYOUTS))

# A top's levels check reads its partitions' own sign-off runs, so each top is
# judged after them. A partition whose run fails stops the tops built on it.
signoff-engine: | signoff-bank signoff-merge
signoff-eco-exact_match.engine: | signoff-eco-exact_match.bank signoff-eco-exact_match.merge
signoff-eco-crossed_quote.engine: | signoff-bank signoff-merge
signoff-eco-%: eco-$$(basename $$*)-$$(subst .,,$$(suffix $$*))
	signoff run signoff/eco/$(basename $*)/$(subst .,,$(suffix $*)).layout.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out build/signoff/eco/$*.layout

# A revised top starts from the base top's routed database, whose stage
# stamps read the partitions' views. Named as a prerequisite, that database
# was looked at before the views existed on an empty build, its stamps
# failed, and make -k dropped both revised tops. The top's ECO is therefore
# made by a make of its own once the base top is built (this rule's shorter
# stem takes the tops from the rule above).
signoff-eco-%.engine: engine-build
	$(MAKE) --no-print-directory eco-$*-engine
	signoff run signoff/eco/$*/engine.layout.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out build/signoff/eco/$*.engine.layout

# scan shift through every chain of each revised level, the revised top on
# the partitions' netlists that it was built on; flat timing of each revised
# top with the partitions that it was built on, from their sign-off runs
REVISION_RESULTS = build/flow/$(2)/results/asap7/$(2)/$(1)
checks-revisions:
	status=0; \
	for name in exact_match.bank exact_match.merge; do \
	    level=$${name#*.}; revision=$${name%.*}; \
	    python3 scripts/checks/scan_shift.py $$level --work build/checks/scan_shift/$$name \
	        --odb build/flow/$$level/results/asap7/$$level/$$revision/6_final.odb || status=1; \
	done; \
	python3 scripts/checks/scan_shift.py engine --work build/checks/scan_shift/exact_match.engine \
	    --odb $(call REVISION_RESULTS,exact_match,engine)/6_final.odb \
	    --block bank=build/checks/scan_shift/exact_match.bank/netlist.v \
	    --block merge=build/checks/scan_shift/exact_match.merge/netlist.v || status=1; \
	python3 scripts/checks/scan_shift.py engine --work build/checks/scan_shift/crossed_quote.engine \
	    --odb $(call REVISION_RESULTS,crossed_quote,engine)/6_final.odb \
	    --block bank=build/checks/scan_shift/bank/netlist.v \
	    --block merge=build/checks/scan_shift/merge/netlist.v || status=1; \
	FLAT_TIMING_WORK=build/checks/flat_timing/exact_match \
	FLAT_TIMING_RUNS="engine=build/signoff/eco/exact_match.engine.layout bank=build/signoff/eco/exact_match.bank.layout merge=build/signoff/eco/exact_match.merge.layout" \
	    sta -no_init -no_splash -exit scripts/checks/flat_timing.tcl || status=1; \
	FLAT_TIMING_WORK=build/checks/flat_timing/crossed_quote \
	FLAT_TIMING_RUNS="engine=build/signoff/eco/crossed_quote.engine.layout" \
	    sta -no_init -no_splash -exit scripts/checks/flat_timing.tcl || status=1; \
	exit $$status

# The README's pictures: the flow's final routing pictures of the signed-off
# top (its second ECO round), of the partitions (their routed ECO) and of the
# top revised by crossed_quote, resized by ImageMagick.
.PHONY: readme-picture
readme-picture:
	convert build/flow/engine/reports/asap7/engine/hold/final_routing.webp.png -resize '900x1100>' doc/images/engine_routed.png
	convert build/flow/bank/reports/asap7/bank/eco/final_routing.webp.png -resize '900x1100>' doc/images/bank_routed.png
	convert build/flow/merge/reports/asap7/merge/eco/final_routing.webp.png -resize '900x1100>' doc/images/merge_routed.png
	convert build/flow/engine/reports/asap7/engine/crossed_quote/final_routing.webp.png -resize '900x1100>' \
	    doc/images/engine_crossed_quote_routed.png

# Every check runs, and the target fails if any of them missed.
checks:
	status=0; \
	for level in $(LEVELS); do \
	    python3 scripts/checks/floorplan_check.py $$level || status=1; \
	    python3 scripts/checks/scan_shift.py $$level || status=1; \
	done; \
	python3 scripts/checks/reset_xcheck.py || status=1; \
	sta -no_init -no_splash -exit scripts/checks/flat_timing.tcl || status=1; \
	python3 scripts/checks/targets.py || status=1; \
	exit $$status
