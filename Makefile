BUILD := build
THREADS ?= 4

.PHONY: FORCE

# ==============================================================================
# PHYSICAL DESIGN
# ==============================================================================
include tools/flow.mk

# A stage reruns when the content of its own inputs changes: each stage has a stamp that holds the sums of its
# files and its section of the level's config.mk, and the stamp is rewritten only when that text changes.
# A stage that reruns makes every later stage rerun, because its database is newer.
define stage_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(2) /dev/null; awk '/^# [A-Z][A-Z ]*$$/ { on = substr($$0, 3) ~ /^($(1))$$/ } on' $(3); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Stamps and stages of one level: $(1) is its name, $(2) the prefix of its variables.
# Each stage saves its database, and make restarts from the first stage whose stamp changed.
define level_stages
$$($(2)_STAMPS)/synthesis: FORCE
	$$(call stage_stamp,DESIGN|LIBRARIES|SYNTHESIS,$$($(2)_RTL) $$($(2)_SYNTHESIS_INPUTS) tools/synth.tcl tools/flow.mk,$$($(2)_CONFIG))
$$($(2)_STAMPS)/floorplan: FORCE
	$$(call stage_stamp,FLOORPLAN,flow/$(1)/pins.tcl flow/scan_swap.tcl,$$($(2)_CONFIG))
$$($(2)_STAMPS)/macros: FORCE
	$$(call stage_stamp,MACRO PLACEMENT,flow/$(1)/macro_place.tcl flow/$(1)/pins.tcl,$$($(2)_CONFIG))
$$($(2)_STAMPS)/taps: FORCE
	$$(call stage_stamp,TAPS,,$$($(2)_CONFIG))
$$($(2)_STAMPS)/grid: FORCE
	$$(call stage_stamp,POWER GRID,flow/$(1)/pdn.tcl,$$($(2)_CONFIG))
$$($(2)_STAMPS)/placement: FORCE
	$$(call stage_stamp,PLACEMENT,flow/scan_stitch.tcl,$$($(2)_CONFIG))

$$($(2)_RESULTS)/1_2_yosys.v: $$($(2)_STAMPS)/synthesis
	@mkdir -p $$($(2)_LOGS)
	$$($(2)_ORFS) $$(SYNTHESIS) 2>&1 | tee $$($(2)_LOGS)/1_2_synthesis.log
$$($(2)_RESULTS)/1_synth.odb: $$($(2)_RESULTS)/1_2_yosys.v
	$$($(2)_ORFS) do-1_synth
$$($(2)_RESULTS)/2_1_floorplan.odb: $$($(2)_RESULTS)/1_synth.odb $$($(2)_STAMPS)/floorplan
	$$($(2)_ORFS) do-2_1_floorplan
$$($(2)_RESULTS)/2_2_floorplan_macro.odb: $$($(2)_RESULTS)/2_1_floorplan.odb $$($(2)_STAMPS)/macros
	$$($(2)_ORFS) do-2_2_floorplan_macro
$$($(2)_RESULTS)/2_3_floorplan_tapcell.odb: $$($(2)_RESULTS)/2_2_floorplan_macro.odb $$($(2)_STAMPS)/taps
	$$($(2)_ORFS) do-2_3_floorplan_tapcell
$$($(2)_RESULTS)/2_floorplan.odb: $$($(2)_RESULTS)/2_3_floorplan_tapcell.odb $$($(2)_STAMPS)/grid
	$$($(2)_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
$$($(2)_RESULTS)/3_3_place_gp.odb: $$($(2)_RESULTS)/2_floorplan.odb $$($(2)_STAMPS)/placement
	$$($(2)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
$$($(2)_RESULTS)/3_place.odb: $$($(2)_RESULTS)/3_3_place_gp.odb
	$$($(2)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Sign-off reads a DEF, which the place-and-route tool writes from its database.
$$($(2)_RESULTS)/3_place.odb.def: $$($(2)_RESULTS)/3_place.odb
	rm -f $$@
	$$($(2)_ORFS) 3_place.odb.def
endef

# ------------------------------------------------------------------------------
# PARTITION sched_part
# ------------------------------------------------------------------------------
PART_CONFIG := flow/sched_part/config.mk
PART_RTL ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
PART_SYNTHESIS_INPUTS := constraints/sched_part_func.sdc constraints/sched_part_common.sdc
PART_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(PART_CONFIG)) VERILOG_FILES="$(PART_RTL)"
PART_RESULTS := $(BUILD)/flow/results/asap7/sched_part/base
PART_LOGS := $(BUILD)/flow/logs/asap7/sched_part/base
PART_STAMPS := $(BUILD)/flow/stamps/sched_part

.PHONY: synth-part place-part floorplan-check part-views
synth-part: $(PART_RESULTS)/1_synth.odb
place-part: $(PART_RESULTS)/3_place.odb $(PART_RESULTS)/3_place.odb.def
$(eval $(call level_stages,sched_part,PART))

# Abstract and timing views for the top, one corner a session, from the last database that the partition has
PART_VIEW_STAGE ?= 3_place
PART_VIEWS := $(BUILD)/flow/views/sched_part
part-views: $(PART_VIEWS)/sched_part.lef
$(PART_VIEWS)/sched_part.lef: $(PART_RESULTS)/$(PART_VIEW_STAGE).odb flow/sched_part/views.tcl
	@mkdir -p $(PART_VIEWS)
	for corner in slow typical fast; do \
	  $(PART_ORFS) run RUN_SCRIPT=$(abspath flow/sched_part/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_ODB=$(abspath $<) VIEW_DIR=$(abspath $(PART_VIEWS)) VIEWS_WITHOUT_DRIVERS=1 || exit 1; \
	done

# Worst paths of the placed partition at both corners, in the functional mode
.PHONY: timing-part
timing-part: $(PART_RESULTS)/3_place.odb
	$(PART_ORFS) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=timing REPORT_ODB=$(abspath $<) REPORT_PATHS=20

# The placed design held to the floorplan and scan targets
floorplan-check: $(PART_RESULTS)/3_place.odb
	$(PART_ORFS) run RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(abspath $<) CHECK_NETLIST=$(abspath $(PART_RESULTS)/1_2_yosys.v)

# ------------------------------------------------------------------------------
# TOP rideau_sched
# ------------------------------------------------------------------------------
TOP_CONFIG := flow/rideau_sched/config.mk
TOP_RTL ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
TOP_SYNTHESIS_INPUTS := constraints/rideau_sched_func.sdc constraints/rideau_sched_common.sdc \
  $(PART_VIEWS)/sched_part.lef $(PART_VIEWS)/sched_part_slow.lib $(PART_VIEWS)/sched_part_fast.lib
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) VERILOG_FILES="$(TOP_RTL)"
TOP_RESULTS := $(BUILD)/flow/results/asap7/rideau_sched/base
TOP_LOGS := $(BUILD)/flow/logs/asap7/rideau_sched/base
TOP_STAMPS := $(BUILD)/flow/stamps/rideau_sched

.PHONY: synth-top place-top timing-top
synth-top: $(TOP_RESULTS)/1_synth.odb
place-top: $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb.def
timing-top: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=timing REPORT_ODB=$(abspath $<) REPORT_PATHS=20
$(TOP_STAMPS)/synthesis: $(PART_VIEWS)/sched_part.lef
$(eval $(call level_stages,rideau_sched,TOP))
