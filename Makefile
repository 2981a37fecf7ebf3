SHELL := /bin/bash
SIGNOFF_JOBS ?= 4
LEVELS := bank merge engine

include flow/Makefile.stamps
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
	$(MAKE) --no-print-directory -j 4 function-bank function-merge function-engine ci-flow $(CI_REVISION_BENCHES) \
	    window-probe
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
BASE_SOURCES := $(sort $(shell find rtl tb model tests/cases constraints flow -type f -not -path '*__pycache__*' 2>/dev/null))

.PHONY: eco-function eco-model-test eco-designs

$(foreach name,$(REVISIONS),$(eval $(call content_stamp,build/eco/$(name)/inputs.sha1,\
    $(sort $(wildcard eco/$(name)/*.patch)) $(BASE_SOURCES),build/eco/$(name)/src.stamp)))

.SECONDEXPANSION:
build/eco/%/src.stamp: build/eco/%/inputs.sha1
	rm -rf build/eco/$*/src
	mkdir -p build/eco/$*/src/tests
	cp -r rtl tb model flow constraints build/eco/$*/src/
	cp -r tests/cases build/eco/$*/src/tests/
	for patch in $(sort $(wildcard eco/$*/*.patch)); do patch -s -p1 --no-backup-if-mismatch -d build/eco/$*/src < $$patch || exit 1; done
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

# the freed window slot of test=hot_bank, in the base and each revision
.PHONY: window-probe
window-probe: $(foreach name,$(REVISIONS),build/eco/$(name)/src.stamp)
	status=0; \
	python3 scripts/checks/window_probe.py || status=1; \
	for name in $(REVISIONS); do \
	    python3 scripts/checks/window_probe.py --design eco/$$name/designs/engine.json || status=1; \
	done; \
	exit $$status

# protocol models, outside CI
model:
	bash formal/run_models.sh

# every level from a clean checkout to GDS, then the sign-off command, the
# project's own checks and the hand-off views (SIGNOFF_FLAGS=--record renews
# runs/signoff.csv); a level that fails does not stop the others. The top
# is named first, because with a few jobs make starts what it meets first:
# the partitions' views and the top's layout, the longest chain, then the
# partitions' sign-off and exact_match's partition ECOs beside it.
SIGNOFF_FLAGS ?=
RECORDING = $(findstring --record,$(SIGNOFF_FLAGS))
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k signoff-engine signoff-revisions signoff-bank signoff-merge || status=1; \
	$(if $(RECORDING),$(MAKE) --no-print-directory records || status=1;) \
	$(MAKE) --no-print-directory -k checks checks-revisions CHECKS_ONLY=1 || status=1; \
	$(MAKE) --no-print-directory -k views || status=1; \
	exit $$status

# With --record, each run's rows are kept beside its status, and put back
# into runs/signoff.csv at the end, so a build continued on a new checkout
# keeps the rows of the runs that the first checkout made.
.PHONY: records
records:
	python3 scripts/record_rows.py restore runs/signoff.csv $(sort $(wildcard $(STATUS)/record.*.csv))

# Each sign-off run and each check leaves its exit status in build/status.
# It runs again only when a result that it reads is remade, or when the
# content of its sources or configuration, the command's version or the
# flags change. A recorded failure still fails make (scripts/verdict.sh).
# With CHECKS_ONLY set, make runs no sign-off, so a check whose run is
# missing fails.
STATUS := build/status
SIGNOFF_VERSION := $(shell signoff --version 2>/dev/null)
SIGNOFF_SOURCES := signoff/pending \
    $(sort $(shell find designs rtl tb model tests/cases constraints -type f -not -path '*__pycache__*' 2>/dev/null))

# $(1) run, $(2) configuration, $(3) run folder, $(4) results that it reads,
# $(5) other sources
define signoff_rules
$(eval $(call content_stamp,$(STATUS)/stamps/signoff.$(1).sha1,$(2) $(5) $(SIGNOFF_SOURCES),,$(SIGNOFF_VERSION) $(SIGNOFF_FLAGS)))
ifndef CHECKS_ONLY
$(STATUS)/signoff.$(1): $(4) $(STATUS)/stamps/signoff.$(1).sha1
	rm -f $$@ $(STATUS)/record.$(1).csv
	signoff run $(2) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(3); echo $$$$? > $$@.new
	$(if $(RECORDING),python3 scripts/record_rows.py save $(3)/report.json runs/signoff.csv $(STATUS)/record.$(1).csv \
	    || echo 1 > $$@.new)
	mv $$@.new $$@
endif
endef

# $(1) check, $(2) results and runs that it reads, $(3) its own files,
# $(4) command
define check_rules
$(eval $(call content_stamp,$(STATUS)/stamps/check.$(1).sha1,$(3)))
$(STATUS)/check.$(1): $(2) $(STATUS)/stamps/check.$(1).sha1
	rm -f $$@
	$(4); echo $$$$? > $$@.new
	mv $$@.new $$@
endef

.PHONY: $(addprefix signoff-eco-,$(REVISION_LAYOUTS))
BASE_VIEWS_GDS := $(VIEWS_ROOT)/bank/bank.gds $(VIEWS_ROOT)/merge/merge.gds
$(eval $(call signoff_rules,bank,signoff/bank.toml,build/signoff/bank,$(bank_ECO)/6_final.gds,signoff/bank.limits.toml))
$(eval $(call signoff_rules,merge,signoff/merge.toml,build/signoff/merge,$(merge_ECO)/6_final.gds,signoff/merge.limits.toml))
$(eval $(call signoff_rules,engine,signoff/engine.toml,build/signoff/engine,$(ENGINE_CHECKED)/6_final.gds $(BASE_VIEWS_GDS),\
    signoff/engine.limits.toml))

signoff-bank: $(STATUS)/signoff.bank
	@scripts/verdict.sh $^
signoff-merge: $(STATUS)/signoff.merge
	@scripts/verdict.sh $^
signoff-engine: engine-build
	$(MAKE) --no-print-directory $(STATUS)/signoff.engine
	@scripts/verdict.sh $(STATUS)/signoff.engine

# The top is built on the routed partitions' views to its GDS and through
# its routed ECO (flow/partition/eco.tcl) in two rounds, the second on the
# first's extraction, and then checked on the second's extraction
# (engine-checked, flow/Makefile.eco), whose database sign-off reads.
engine-build: bank-views merge-views
	$(MAKE) --no-print-directory engine-gds
	$(MAKE) --no-print-directory engine-eco
	$(MAKE) --no-print-directory engine-hold
	$(MAKE) --no-print-directory engine-checked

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
REVISION_RESULTS = $(CURDIR)/build/flow/$(2)/results/asap7/$(2)/$(1)
REVISION_SOURCES = signoff/$(2).limits.toml $(sort $(wildcard eco/$(1)/*.patch eco/$(1)/designs/*))
$(foreach name,$(REVISION_LAYOUTS),$(eval $(call signoff_rules,$(name),\
    signoff/eco/$(basename $(name))/$(subst .,,$(suffix $(name))).layout.toml,build/signoff/eco/$(name).layout,\
    $(call REVISION_RESULTS,$(basename $(name)),$(subst .,,$(suffix $(name))))/6_final.gds,\
    $(call REVISION_SOURCES,$(basename $(name)),$(subst .,,$(suffix $(name)))))))

# A top's levels check reads its partitions' own sign-off runs, so each top is
# judged after them. A partition whose run fails stops the tops built on it.
# A partition's views are made ahead of its sign-off, because the top waits
# for them and sign-off does not.
signoff-engine: | signoff-bank signoff-merge
signoff-eco-exact_match.engine: | signoff-eco-exact_match.bank signoff-eco-exact_match.merge
signoff-eco-crossed_quote.engine: | signoff-bank signoff-merge
ifndef CHECKS_ONLY
$(STATUS)/signoff.exact_match.engine: $(ECO_VIEWS)/exact_match/bank/bank.gds $(ECO_VIEWS)/exact_match/merge/merge.gds
$(STATUS)/signoff.crossed_quote.engine: $(BASE_VIEWS_GDS)
$(STATUS)/signoff.bank: | $(VIEWS_ROOT)/bank/bank.gds
$(STATUS)/signoff.merge: | $(VIEWS_ROOT)/merge/merge.gds
$(STATUS)/signoff.exact_match.bank: | $(ECO_VIEWS)/exact_match/bank/bank.gds
$(STATUS)/signoff.exact_match.merge: | $(ECO_VIEWS)/exact_match/merge/merge.gds
endif
signoff-eco-exact_match.bank: $(STATUS)/signoff.exact_match.bank
	@scripts/verdict.sh $^
signoff-eco-exact_match.merge: $(STATUS)/signoff.exact_match.merge
	@scripts/verdict.sh $^

# A revised top starts from the base top's routed database, whose stage
# stamps read the partitions' views. Named as a prerequisite, that database
# was looked at before the views existed on an empty build, its stamps
# failed, and make -k dropped both revised tops. The top's ECO and sign-off
# are therefore made by a make of their own once the base top is built.
signoff-eco-exact_match.engine signoff-eco-crossed_quote.engine: signoff-eco-%.engine: engine-build
	$(MAKE) --no-print-directory $(STATUS)/signoff.$*.engine
	@scripts/verdict.sh $(STATUS)/signoff.$*.engine

# the project's own checks, each on the sign-off run of what it reads
CHECK_SCAN = scripts/checks/scan_shift.py scripts/checks/ICGx1_ASAP7_75t_R.v
CHECK_FLOORPLAN = scripts/checks/floorplan_check.py scripts/checks/floorplan_rules.toml
CHECK_FLAT = scripts/checks/flat_timing.tcl
$(foreach level,$(LEVELS),$(eval $(call check_rules,floorplan.$(level),$(STATUS)/signoff.$(level),$(CHECK_FLOORPLAN),\
    python3 scripts/checks/floorplan_check.py $(level))))
$(foreach level,$(LEVELS),$(eval $(call check_rules,scan_shift.$(level),$(STATUS)/signoff.$(level),$(CHECK_SCAN),\
    python3 scripts/checks/scan_shift.py $(level))))
$(eval $(call check_rules,reset_xcheck,,scripts/checks/reset_xcheck.py scripts/checks/reset_xcheck_top.sv $(SIGNOFF_SOURCES),\
    python3 scripts/checks/reset_xcheck.py))
$(eval $(call check_rules,flat_timing,$(addprefix $(STATUS)/signoff.,$(LEVELS)),$(CHECK_FLAT),\
    sta -no_init -no_splash -exit scripts/checks/flat_timing.tcl))
$(eval $(call check_rules,targets,$(addprefix $(STATUS)/signoff.,$(LEVELS)),scripts/checks/targets.py,\
    python3 scripts/checks/targets.py))
CHECKS := $(addprefix floorplan.,$(LEVELS)) $(addprefix scan_shift.,$(LEVELS)) reset_xcheck flat_timing targets

# scan shift through every chain of each revised level, the revised top on
# the partitions' netlists that it was built on; flat timing of each revised
# top with the partitions that it was built on, from their sign-off runs
$(foreach name,exact_match.bank exact_match.merge,$(eval $(call check_rules,scan_shift.$(name),$(STATUS)/signoff.$(name),\
    $(CHECK_SCAN),python3 scripts/checks/scan_shift.py $(subst .,,$(suffix $(name))) --work build/checks/scan_shift/$(name) \
        --odb $(call REVISION_RESULTS,$(basename $(name)),$(subst .,,$(suffix $(name))))/6_final.odb)))
EXACT_MATCH_ENGINE_ODB := $(call REVISION_RESULTS,exact_match,engine)/6_final.odb
CROSSED_QUOTE_ENGINE_ODB := $(call REVISION_RESULTS,crossed_quote,engine)/6_final.odb
$(eval $(call check_rules,scan_shift.exact_match.engine,$(STATUS)/signoff.exact_match.engine \
        $(STATUS)/check.scan_shift.exact_match.bank $(STATUS)/check.scan_shift.exact_match.merge,$(CHECK_SCAN),\
    python3 scripts/checks/scan_shift.py engine --work build/checks/scan_shift/exact_match.engine \
        --odb $(EXACT_MATCH_ENGINE_ODB) --block bank=build/checks/scan_shift/exact_match.bank/netlist.v \
        --block merge=build/checks/scan_shift/exact_match.merge/netlist.v))
$(eval $(call check_rules,scan_shift.crossed_quote.engine,$(STATUS)/signoff.crossed_quote.engine \
        $(STATUS)/check.scan_shift.bank $(STATUS)/check.scan_shift.merge,$(CHECK_SCAN),\
    python3 scripts/checks/scan_shift.py engine --work build/checks/scan_shift/crossed_quote.engine \
        --odb $(CROSSED_QUOTE_ENGINE_ODB) --block bank=build/checks/scan_shift/bank/netlist.v \
        --block merge=build/checks/scan_shift/merge/netlist.v))
EXACT_MATCH_RUNS := engine=build/signoff/eco/exact_match.engine.layout bank=build/signoff/eco/exact_match.bank.layout \
    merge=build/signoff/eco/exact_match.merge.layout
$(eval $(call check_rules,flat_timing.exact_match,$(addprefix $(STATUS)/signoff.exact_match.,bank merge engine),$(CHECK_FLAT),\
    FLAT_TIMING_WORK=build/checks/flat_timing/exact_match FLAT_TIMING_RUNS="$(EXACT_MATCH_RUNS)" \
        sta -no_init -no_splash -exit scripts/checks/flat_timing.tcl))
$(eval $(call check_rules,flat_timing.crossed_quote,$(STATUS)/signoff.crossed_quote.engine $(STATUS)/signoff.bank \
        $(STATUS)/signoff.merge,$(CHECK_FLAT),\
    FLAT_TIMING_WORK=build/checks/flat_timing/crossed_quote \
        FLAT_TIMING_RUNS="engine=build/signoff/eco/crossed_quote.engine.layout" \
        sta -no_init -no_splash -exit scripts/checks/flat_timing.tcl))
# four-state reset simulation of each revision's RTL (rtl/ with its patch)
$(foreach name,$(REVISIONS),$(eval $(call check_rules,reset_xcheck.$(name),,\
    scripts/checks/reset_xcheck.py scripts/checks/reset_xcheck_top.sv eco/$(name)/rtl.patch $(SIGNOFF_SOURCES),\
    python3 scripts/checks/reset_xcheck.py --patch eco/$(name)/rtl.patch)))
CHECKS_REVISIONS := $(addprefix scan_shift.,$(REVISION_LAYOUTS)) $(addprefix reset_xcheck.,$(REVISIONS)) \
    flat_timing.exact_match flat_timing.crossed_quote

checks-revisions: $(addprefix $(STATUS)/check.,$(CHECKS_REVISIONS))
	@scripts/verdict.sh $^

# The README's pictures: the flow's final routing pictures of the signed-off
# top (its second ECO round), of the partitions (their routed ECO) and of the
# top revised by crossed_quote, resized by ImageMagick.
.PHONY: readme-picture
readme-picture:
	convert build/flow/engine/reports/asap7/engine/checked/final_routing.webp.png -resize '900x1100>' doc/images/engine_routed.png
	convert build/flow/bank/reports/asap7/bank/eco/final_routing.webp.png -resize '900x1100>' doc/images/bank_routed.png
	convert build/flow/merge/reports/asap7/merge/eco/final_routing.webp.png -resize '900x1100>' doc/images/merge_routed.png
	convert build/flow/engine/reports/asap7/engine/crossed_quote/final_routing.webp.png -resize '900x1100>' \
	    doc/images/engine_crossed_quote_routed.png

# Every check runs, and the target fails if any of them missed.
checks: $(addprefix $(STATUS)/check.,$(CHECKS))
	@scripts/verdict.sh $^
