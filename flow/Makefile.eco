# Functional revisions on the routed levels. Each revision's levels are
# synthesized from the patched tree (make eco-NAME-src) with the level's own
# configuration, and the changed cones are copied into the level's routed
# database (flow/partition/eco_function.tcl), in the ORFS variant NAME.
# Setup and hold are then repaired on the extracted routes
# (flow/partition/eco_repair.tcl).
#
# ECO_BASE picks another routed database folder (6_final.odb, .gds, .spef,
# .sdc and scan_chains.tsv), ECO_NETLIST the base netlist that it was built
# from, and BANK_VIEWS and MERGE_VIEWS the partition views of the top. By
# default each level starts from the base database that sign-off reads:
# the partitions' variant eco and the top's checked ECO, checked.
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_FLOW_HOME ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)
ECO_CORES ?= 3
# ECO_CORES_bank, ECO_CORES_merge and ECO_CORES_engine set one level's threads
ECO_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ECO_SCRIPTS = $(ECO_ROOT)/flow/partition/eco_function.tcl $(ECO_ROOT)/flow/partition/eco_cones.py \
    $(ECO_ROOT)/flow/partition/eco_procs.tcl $(ECO_ROOT)/flow/partition/eco_route.tcl
ECO_REPAIR_SCRIPTS = $(ECO_ROOT)/flow/partition/eco_repair.tcl $(ECO_ROOT)/flow/partition/eco_procs.tcl \
    $(ECO_ROOT)/flow/partition/eco_extract.tcl $(ECO_ROOT)/flow/partition/delay_cells.tcl

# Repair of a revised level ends only at this slack (ps). At a partition it
# covers the 4 to 6 ps by which its paths read worse in flat timing at the
# top than in its own run (flow/partition/eco_repair.tcl). A revised top
# ends at the same slack, so that it keeps margin for a later change.
ECO_EXIT_MARGIN_PS_bank = 10
ECO_EXIT_MARGIN_PS_merge = 10
ECO_EXIT_MARGIN_PS_engine = 10

# The hold side of the exit margin. A partition keeps 10 ps for the flat
# shift. A revised top starts from the checked base, whose check ends at
# 5 ps of hold (ENGINE_CHECK_MARGIN_PS, below), so it ends there too;
# a larger margin would spend its rounds on untouched base links that the
# check left between 5 and 10 ps. Setup keeps 10 ps at every level.
ECO_EXIT_HOLD_MARGIN_PS_bank = 10
ECO_EXIT_HOLD_MARGIN_PS_merge = 10
ECO_EXIT_HOLD_MARGIN_PS_engine = 5

# Each repair round runs in its own session (flow/partition/eco_repair.tcl),
# logged as 6_1_eco_repair_N.log; the session that ends the repair writes
# 6_1_fill.odb. $(1) the ORFS command with the level's settings.
ECO_REPAIR_ROUNDS = rm -f $@; \
    for round in 1 2 3; do \
        $(1) ECO_REPAIR_ROUND=$$round RUN_SCRIPT=$(ECO_ROOT)/flow/partition/eco_repair.tcl \
            RUN_LOG_NAME_STEM=6_1_eco_repair_$$round run || exit 1; \
        [ -f $@ ] && break; \
    done; \
    [ -f $@ ] || { echo "ECO repair: no round wrote $@" >&2; exit 1; }

ECO_BASE_bank = $(ECO_ROOT)/build/flow/bank/results/asap7/bank/eco
ECO_BASE_merge = $(ECO_ROOT)/build/flow/merge/results/asap7/merge/eco
ECO_BASE_engine = $(ECO_ROOT)/build/flow/engine/results/asap7/engine/checked
ECO_NETLIST_bank = $(ECO_ROOT)/build/flow/bank/results/asap7/bank/base/1_2_yosys.v
ECO_NETLIST_merge = $(ECO_ROOT)/build/flow/merge/results/asap7/merge/base/1_2_yosys.v
ECO_NETLIST_engine = $(ECO_ROOT)/build/flow/engine/results/asap7/engine/base/1_2_yosys.v

# The top takes the revision's own partition views where the revision
# changes the partitions (exact_match), and the base's where it does not
# (crossed_quote).
ECO_VIEWS = $(ECO_ROOT)/build/views
ECO_PARTITION_VIEWS_exact_match = $(ECO_VIEWS)/exact_match
ECO_PARTITION_VIEWS_crossed_quote = $(ECO_VIEWS)
ECO_TOP_ARGS = MAKE_TRACKS=$(ECO_ROOT)/flow/engine/tracks.tcl \
    BANK_VIEWS=$(or $(BANK_VIEWS),$(ECO_PARTITION_VIEWS_$(1))/bank) \
    MERGE_VIEWS=$(or $(MERGE_VIEWS),$(ECO_PARTITION_VIEWS_$(1))/merge)
# the views that a revised top is built on are inputs of its ECO
ECO_TOP_VIEWS = $(if $(filter engine,$(2)),$(or $(BANK_VIEWS),$(ECO_PARTITION_VIEWS_$(1))/bank)/bank.gds \
    $(or $(MERGE_VIEWS),$(ECO_PARTITION_VIEWS_$(1))/merge)/merge.gds)

# A revised top's repair reads each input into a partition at its flat
# hold slack, as the base's check does (below): timed flat on the checked
# base top, whose input nets the revisions leave as they are, with the
# partitions that the revision is built on. $(1) the base top's results
# folder, $(2) revision, $(3) the table to write.
ECO_TOP_FLAT_SCRIPTS = $(ECO_ROOT)/flow/engine/flat_hold.tcl $(ECO_ROOT)/flow/engine/check.sdc
ECO_TOP_FLAT_HOLD = FLAT_HOLD_TOP=$(1) \
    FLAT_HOLD_BANK=$(or $(BANK_VIEWS),$(ECO_PARTITION_VIEWS_$(2))/bank) \
    FLAT_HOLD_MERGE=$(or $(MERGE_VIEWS),$(ECO_PARTITION_VIEWS_$(2))/merge) \
    FLAT_HOLD_TABLE=$(3) FLAT_HOLD_THREADS=2 sta -no_init -no_splash -exit $(ECO_ROOT)/flow/engine/flat_hold.tcl

# A level's synthesis reads only the patched tree's RTL, constraints and
# flow settings, so a change to the bench or the cases leaves it done.
ECO_SYNTH_SOURCES := $(addprefix $(ECO_ROOT)/,$(sort $(shell cd $(ECO_ROOT) && find rtl constraints -type f))) \
    $(sort $(wildcard $(ECO_ROOT)/flow/*/*.mk))

# $(1) revision, $(2) level
define eco_level_rules
$(1)_$(2)_SOURCE := $(ECO_ROOT)/build/eco/$(1)/src
$(1)_$(2)_WORK := $(ECO_ROOT)/build/flow/$(2)
$(1)_$(2)_RESULTS := $$($(1)_$(2)_WORK)/results/asap7/$(2)/$(1)
$(1)_$(2)_BASE = $(or $(ECO_BASE),$(ECO_BASE_$(2)))
$(1)_$(2)_ORFS = mkdir -p $$($(1)_$(2)_WORK) && $$(MAKE) -j1 --no-print-directory -C $$($(1)_$(2)_WORK) \
    -f $(ECO_FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$$($(1)_$(2)_SOURCE)/flow/$(2)/config.mk \
    WORK_HOME=$$($(1)_$(2)_WORK) \
    FLOW_VARIANT=$(1) \
    NUM_CORES=$(or $(ECO_CORES_$(2)),$(ECO_CORES)) \
    DONT_USE_CELLS='$(ECO_DONT_USE)' \
    $(if $(filter engine,$(2)),$(call ECO_TOP_ARGS,$(1)))

.PHONY: eco-$(1)-$(2) eco-$(1)-$(2)-synth
eco-$(1)-$(2): $$($(1)_$(2)_RESULTS)/6_final.gds
eco-$(1)-$(2)-synth: $$($(1)_$(2)_RESULTS)/1_2_yosys.v

$$(eval $$(call content_stamp,$$($(1)_$(2)_WORK)/stamps/$(1)_synth.sha1,$(ECO_SYNTH_SOURCES) \
    $(wildcard $(ECO_ROOT)/eco/$(1)/rtl.patch)))
$$($(1)_$(2)_RESULTS)/1_2_yosys.v: $$($(1)_$(2)_WORK)/stamps/$(1)_synth.sha1 $(call ECO_TOP_VIEWS,$(1),$(2)) \
        | $(ECO_ROOT)/build/eco/$(1)/src.stamp
	$$($(1)_$(2)_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$$(eval $$(call content_stamp,$$($(1)_$(2)_WORK)/stamps/$(1)_eco.sha1,$(ECO_SCRIPTS)))
$$(eval $$(call content_stamp,$$($(1)_$(2)_WORK)/stamps/$(1)_repair.sha1,$(ECO_REPAIR_SCRIPTS) \
    $(if $(filter engine,$(2)),$(ECO_TOP_FLAT_SCRIPTS)),,\
    margin $(ECO_EXIT_MARGIN_PS_$(2)) hold $(ECO_EXIT_HOLD_MARGIN_PS_$(2)) rounds in sessions))

$$($(1)_$(2)_RESULTS)/6_0_eco.odb: $$($(1)_$(2)_RESULTS)/1_2_yosys.v $$($(1)_$(2)_BASE)/6_final.gds \
        $$($(1)_$(2)_WORK)/stamps/$(1)_eco.sha1 $(call ECO_TOP_VIEWS,$(1),$(2))
	$$($(1)_$(2)_ORFS) ECO_SOURCE=$$($(1)_$(2)_BASE) \
	    ECO_BASE_NETLIST=$(or $(ECO_NETLIST),$(ECO_NETLIST_$(2))) \
	    ECO_SDC=$$($(1)_$(2)_SOURCE)/constraints/$(2)/$(2).sdc \
	    ECO_CONES=$(ECO_ROOT)/flow/partition/eco_cones.py ECO_PROCS=$(ECO_ROOT)/flow/partition/eco_procs.tcl \
	    RUN_SCRIPT=$(ECO_ROOT)/flow/partition/eco_function.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$$($(1)_$(2)_ORFS) ECO_SDC=$$($(1)_$(2)_SOURCE)/constraints/$(2)/$(2).sdc \
	    ECO_PROCS=$(ECO_ROOT)/flow/partition/eco_procs.tcl \
	    RUN_SCRIPT=$(ECO_ROOT)/flow/partition/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route run

$$($(1)_$(2)_RESULTS)/6_1_fill.odb: $$($(1)_$(2)_RESULTS)/6_0_eco.odb $$($(1)_$(2)_WORK)/stamps/$(1)_repair.sha1
	$(if $(filter engine,$(2)),$(call ECO_TOP_FLAT_HOLD,$$($(1)_$(2)_BASE),$(1),$$($(1)_$(2)_RESULTS)/flat_hold.tsv))
	$$(call ECO_REPAIR_ROUNDS,$$($(1)_$(2)_ORFS) ECO_SOURCE=$$($(1)_$(2)_BASE) \
	    ECO_EXIT_MARGIN_PS=$(ECO_EXIT_MARGIN_PS_$(2)) ECO_EXIT_HOLD_MARGIN_PS=$(ECO_EXIT_HOLD_MARGIN_PS_$(2)) \
	    $(if $(filter engine,$(2)),ECO_SDC=$$($(1)_$(2)_SOURCE)/flow/engine/check.sdc \
	        FLAT_HOLD_TABLE=$$($(1)_$(2)_RESULTS)/flat_hold.tsv,ECO_SDC=$$($(1)_$(2)_SOURCE)/constraints/$(2)/$(2).sdc) \
	    ECO_PROCS=$(ECO_ROOT)/flow/partition/eco_procs.tcl ECO_EXTRACT=$(ECO_ROOT)/flow/partition/eco_extract.tcl)

$$($(1)_$(2)_RESULTS)/6_final.gds: $$($(1)_$(2)_RESULTS)/6_1_fill.odb
	$$($(1)_$(2)_ORFS) do-6_report do-gds
endef

# the revised partitions' views for the top, as LEVEL-views writes the base's
define eco_views_rules
.PHONY: eco-$(1)-$(2)-views
eco-$(1)-$(2)-views: $(ECO_VIEWS)/$(1)/$(2)/$(2).gds
$$(eval $$(call content_stamp,$$($(1)_$(2)_WORK)/stamps/$(1)_views.sha1,$(ECO_ROOT)/flow/partition/views.tcl \
    $(ECO_ROOT)/constraints/$(2)/view.sdc))
$(ECO_VIEWS)/$(1)/$(2)/$(2).gds: $$($(1)_$(2)_RESULTS)/6_final.gds $$($(1)_$(2)_WORK)/stamps/$(1)_views.sha1
	mkdir -p $(ECO_VIEWS)/$(1)/$(2)
	for corner in slow fast typical; do \
	    $$($(1)_$(2)_ORFS) VIEW_RESULTS=$$($(1)_$(2)_RESULTS) CORNERS=$$$$corner \
	        TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' \
	        VIEW_DIR=$(ECO_VIEWS)/$(1)/$(2) VIEW_SDC=$(ECO_ROOT)/constraints/$(2)/view.sdc \
	        VIEW_LEF=$$$$([ $$$$corner = slow ] && echo 1 || echo 0) \
	        RUN_SCRIPT=$(ECO_ROOT)/flow/partition/views.tcl RUN_LOG_NAME_STEM=views_$$$$corner run \
	        || exit 1; \
	done
	for kind in v spef sdc gds; do cp $$($(1)_$(2)_RESULTS)/6_final.$$$$kind $(ECO_VIEWS)/$(1)/$(2)/$(2).$$$$kind; done
endef

$(eval $(call eco_level_rules,exact_match,bank))
$(eval $(call eco_level_rules,exact_match,merge))
$(eval $(call eco_level_rules,exact_match,engine))
$(eval $(call eco_level_rules,crossed_quote,engine))
$(eval $(call eco_views_rules,exact_match,bank))
$(eval $(call eco_views_rules,exact_match,merge))

# The top's ECO check. The top's routed ECO rounds (flow/partition/eco.tcl)
# repair hold on estimates for the nets that they change, and a changed net
# can read worse once routed. This stage extracts the routed result and
# repairs what it finds under ENGINE_CHECK_MARGIN_PS, as a revision's repair
# does (eco_repair.tcl: the failing endpoints' nets alone, hold to
# ECO_HOLD_MARGIN, everything else held, rounds until setup and hold both
# reach the margin, three at most). The margin is half the rounds' 10 ps,
# so that endpoints that the rounds left a few tenths under 10 ps stay as
# they are. A check that finds nothing only takes the filler cells out and
# puts them back.
#
# The check also reads each input that runs into a partition at its flat
# hold slack: flow/engine/flat_hold.tcl times the rounds' result flat with
# the partitions' routed netlists and parasitics, and flow/engine/check.sdc
# lowers those inputs' minimum delay in the repair by what the top reads
# better than flat timing, since the port budgets' mean clock arrival is
# the top's own registers' at the top and every register's flat.
ENGINE_CHECK_MARGIN_PS = 5
ENGINE_CHECKED = $(ECO_ROOT)/build/flow/engine/results/asap7/engine/checked
ENGINE_FLAT_HOLD = $(ENGINE_CHECKED)/flat_hold.tsv
.PHONY: engine-checked
engine-checked: $(ENGINE_CHECKED)/6_final.gds
$(eval $(call content_stamp,$(ENGINE_STAMPS)/checked.sha1,$(ECO_REPAIR_SCRIPTS) \
    $(ECO_ROOT)/flow/engine/check_prepare.tcl $(ECO_ROOT)/constraints/engine/engine.sdc \
    $(ECO_ROOT)/flow/engine/check.sdc $(ECO_ROOT)/flow/engine/flat_hold.tcl,,\
    margin $(ENGINE_CHECK_MARGIN_PS)))
$(ENGINE_CHECKED)/6_1_fill.odb: $(ENGINE_HOLD)/6_final.gds $(ENGINE_STAMPS)/checked.sha1
	mkdir -p $(ENGINE_CHECKED)
	FLAT_HOLD_TOP=$(ENGINE_HOLD) FLAT_HOLD_BANK=$(VIEWS_ROOT)/bank FLAT_HOLD_MERGE=$(VIEWS_ROOT)/merge \
	    FLAT_HOLD_TABLE=$(ENGINE_FLAT_HOLD) FLAT_HOLD_THREADS=2 \
	    sta -no_init -no_splash -exit $(ECO_ROOT)/flow/engine/flat_hold.tcl
	$(ENGINE_ORFS) FLOW_VARIANT=checked ECO_SOURCE=$(ENGINE_HOLD) \
	    RUN_SCRIPT=$(ECO_ROOT)/flow/engine/check_prepare.tcl RUN_LOG_NAME_STEM=6_0_check_prepare run
	$(call ECO_REPAIR_ROUNDS,$(ENGINE_ORFS) FLOW_VARIANT=checked ECO_SOURCE=$(ENGINE_HOLD) \
	    ECO_EXIT_MARGIN_PS=$(ENGINE_CHECK_MARGIN_PS) ECO_SDC=$(ECO_ROOT)/flow/engine/check.sdc \
	    FLAT_HOLD_TABLE=$(ENGINE_FLAT_HOLD) \
	    ECO_PROCS=$(ECO_ROOT)/flow/partition/eco_procs.tcl ECO_EXTRACT=$(ECO_ROOT)/flow/partition/eco_extract.tcl)
$(ENGINE_CHECKED)/6_final.gds: $(ENGINE_CHECKED)/6_1_fill.odb
	$(ENGINE_ORFS) FLOW_VARIANT=checked do-6_report do-gds
	$(call ENGINE_CHECK_TRACKS,../checked/6_final.odb)
