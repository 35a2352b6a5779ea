BUILD := build
THREADS ?= 4

.PHONY: FORCE

include mk/verification.mk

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
	$$(call stage_stamp,DESIGN|LIBRARIES|SYNTHESIS,$$($(2)_RTL) $$($(2)_SYNTHESIS_INPUTS) $$($(2)_TOOL_FILES),$$($(2)_CONFIG))
$$($(2)_STAMPS)/floorplan: FORCE
	$$(call stage_stamp,FLOORPLAN,flow/$(1)/pins.tcl $$(wildcard flow/$(1)/floorplan_finish.tcl) flow/scan_swap.tcl,$$($(2)_CONFIG))
$$($(2)_STAMPS)/macros: FORCE
	$$(call stage_stamp,MACRO PLACEMENT,flow/$(1)/macro_place.tcl flow/$(1)/pins.tcl,$$($(2)_CONFIG))
$$($(2)_STAMPS)/taps: FORCE
	$$(call stage_stamp,TAPS,,$$($(2)_CONFIG))
$$($(2)_STAMPS)/grid: FORCE
	$$(call stage_stamp,POWER GRID,flow/$(1)/pdn.tcl,$$($(2)_CONFIG))
$$($(2)_STAMPS)/placement: FORCE
	$$(call stage_stamp,PLACEMENT,$$(wildcard flow/$(1)/global_place_finish.tcl) flow/scan_stitch.tcl,$$($(2)_CONFIG))
$$($(2)_STAMPS)/clock_tree: FORCE
	$$(call stage_stamp,CLOCK TREE,$$(or $$(wildcard flow/$(1)/clock_tree_*.tcl),flow/clock_tree_prepare.tcl flow/clock_tree_finish.tcl),$$($(2)_CONFIG))
$$($(2)_STAMPS)/global_route: FORCE
	$$(call stage_stamp,GLOBAL ROUTE,$$(wildcard flow/$(1)/global_route_*.tcl) $$($(2)_ROUTE_TOOL_FILES) flow/global_route_finish.tcl,$$($(2)_CONFIG))
$$($(2)_STAMPS)/detailed_route: FORCE
	$$(call stage_stamp,DETAILED ROUTE,,$$($(2)_CONFIG))
$$($(2)_STAMPS)/finish: FORCE
	$$(call stage_stamp,FINISH,$$(wildcard flow/$(1)/final_report_prepare.tcl),$$($(2)_CONFIG))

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

$$($(2)_RESULTS)/4_cts.odb: $$($(2)_RESULTS)/3_place.odb $$($(2)_STAMPS)/clock_tree
	$$($(2)_ORFS) do-4_1_cts do-4_cts
$$($(2)_RESULTS)/5_1_grt.odb: $$($(2)_RESULTS)/4_cts.odb $$($(2)_STAMPS)/global_route
	$$($(2)_ORFS) do-5_1_grt
$$($(2)_RESULTS)/5_2_route.odb: $$($(2)_RESULTS)/5_1_grt.odb $$($(2)_STAMPS)/detailed_route
	$$($(2)_ORFS) do-5_2_route
$$($(2)_RESULTS)/6_final.odb: $$($(2)_RESULTS)/5_2_route.odb $$($(2)_STAMPS)/finish
	$$($(2)_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
$$($(2)_RESULTS)/6_final.gds: $$($(2)_RESULTS)/6_final.odb
	$$($(2)_ORFS) do-gds

# Sign-off and the pictures read a DEF, which the place-and-route tool writes from its database.
$$($(2)_RESULTS)/%.odb.def: $$($(2)_RESULTS)/%.odb
	rm -f $$@
	$$($(2)_ORFS) $$*.odb.def
endef

# ------------------------------------------------------------------------------
# PARTITION sched_part
# ------------------------------------------------------------------------------
PART_CONFIG := flow/sched_part/config.mk
# The partition's own RTL files, from its design description, so that a change at the top leaves it alone.
ifndef PART_RTL
PART_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/sched_part.json"))["files"]))')
endif
PART_SYNTHESIS_INPUTS := constraints/sched_part_func.sdc constraints/sched_part_common.sdc
PART_TOOL_FILES := tools/synth.tcl tools/flow.mk
PART_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(PART_CONFIG)) VERILOG_FILES="$(PART_RTL)"
PART_RESULTS := $(BUILD)/flow/results/asap7/sched_part/base
PART_LOGS := $(BUILD)/flow/logs/asap7/sched_part/base
PART_STAMPS := $(BUILD)/flow/stamps/sched_part
PART_CHECK_ODB ?= $(PART_RESULTS)/3_place.odb

.PHONY: synth-part place-part cts-part grt-part route-part final-part floorplan-check part-views
synth-part: $(PART_RESULTS)/1_synth.odb
place-part: $(PART_RESULTS)/3_place.odb $(PART_RESULTS)/3_place.odb.def
cts-part: $(PART_RESULTS)/4_cts.odb
grt-part: $(PART_RESULTS)/5_1_grt.odb
route-part: $(PART_RESULTS)/5_2_route.odb $(PART_RESULTS)/5_2_route.odb.def
final-part: $(PART_RESULTS)/6_final.gds
$(eval $(call level_stages,sched_part,PART))

# Abstract and timing views for the top, one corner a session. They come from the routed partition, so that
# their clock tree delays give the insertion delay that the top's tree is balanced to.
PART_VIEW_STAGE ?= 6_final
PART_VIEWS := $(BUILD)/flow/views/sched_part
part-views: $(PART_VIEWS)/sched_part.lef
$(PART_VIEWS)/sched_part.lef: $(PART_RESULTS)/$(PART_VIEW_STAGE).odb flow/sched_part/views.tcl
	@mkdir -p $(PART_VIEWS)
	for corner in slow typical fast; do \
	  $(PART_ORFS) run RUN_SCRIPT=$(abspath flow/sched_part/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_ODB=$(abspath $<) VIEW_DIR=$(abspath $(PART_VIEWS)) VIEWS_WITHOUT_DRIVERS=1 \
	    $(call timing_options,$(PART_VIEW_STAGE)) || exit 1; \
	done

# Worst paths of the partition at one stage and both corners, in the functional mode. Behind the tree the clocks
# are propagated, and the wires come from the placement, the global routes or extraction, as the stage has them.
PART_TIMING_STAGE ?= 3_place
timing_options = $(if $(filter 3_%,$(1)),,REPORT_CLOCK_TREE=1) \
  $(if $(filter 5_1_%,$(1)),REPORT_PARASITICS=global_routing) $(if $(filter 5_2_% 5_route 6_%,$(1)),REPORT_PARASITICS=extraction)
.PHONY: timing-part
timing-part: $(PART_RESULTS)/$(PART_TIMING_STAGE).odb
	$(PART_ORFS) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=timing_$(PART_TIMING_STAGE) \
	  REPORT_ODB=$(abspath $<) REPORT_PATHS=20 $(call timing_options,$(PART_TIMING_STAGE))

# The placed design held to the floorplan and scan targets
floorplan-check: $(PART_CHECK_ODB)
	$(PART_ORFS) run RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(abspath $<) CHECK_NETLIST=$(abspath $(PART_RESULTS)/1_2_yosys.v)

# ------------------------------------------------------------------------------
# TOP rideau_sched
# ------------------------------------------------------------------------------
TOP_CONFIG := flow/rideau_sched/config.mk
TOP_RTL ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
TOP_SYNTHESIS_INPUTS := constraints/rideau_sched_func.sdc constraints/rideau_sched_common.sdc \
  $(PART_VIEWS)/sched_part.lef $(PART_VIEWS)/sched_part_slow.lib $(PART_VIEWS)/sched_part_fast.lib
TOP_TOOL_FILES := tools/synth.tcl tools/flow.mk
TOP_ROUTE_TOOL_FILES := tools/top_router.tcl
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) VERILOG_FILES="$(TOP_RTL)"
TOP_RESULTS := $(BUILD)/flow/results/asap7/rideau_sched/base
TOP_LOGS := $(BUILD)/flow/logs/asap7/rideau_sched/base
TOP_STAMPS := $(BUILD)/flow/stamps/rideau_sched

.PHONY: synth-top place-top cts-top grt-top route-top final-top timing-top
synth-top: $(TOP_RESULTS)/1_synth.odb
place-top: $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb.def
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_2_route.odb
final-top: $(TOP_RESULTS)/6_final.gds
TOP_TIMING_STAGE ?= 3_place
timing-top: $(TOP_RESULTS)/$(TOP_TIMING_STAGE).odb
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=timing_$(TOP_TIMING_STAGE) \
	  REPORT_ODB=$(abspath $<) REPORT_PATHS=20 $(call timing_options,$(TOP_TIMING_STAGE))
$(TOP_STAMPS)/synthesis: $(PART_VIEWS)/sched_part.lef

# Exposure to crosstalk at the top: wire length by layer and region, the longest runs of two nets on neighbouring
# tracks with their couplings, and each such net's driver and worst slacks, as extracted and with the couplings
# doubled for setup and taken out for hold. It reads the routed layout and sign-off's parasitics, and starts no stage.
CROSSTALK := $(BUILD)/crosstalk
CROSSTALK_STAGE ?= 6_final
CROSSTALK_RUNS ?= 30
CROSSTALK_CORE_MARGIN := $(shell awk '$$2 == "CORE_MARGIN" { print $$4 }' $(TOP_CONFIG))
CROSSTALK_PARASITICS ?= $(BUILD)/signoff/rideau_sched/parasitics
CROSSTALK_INPUTS = $(TOP_RESULTS)/$(CROSSTALK_STAGE).odb $(TOP_RESULTS)/$(CROSSTALK_STAGE).odb.def \
  $(PART_VIEWS)/sched_part.lef $(CROSSTALK_PARASITICS)/SS.spef $(CROSSTALK_PARASITICS)/FF.spef
.PHONY: crosstalk-top
crosstalk-top:
	@for file in $(CROSSTALK_INPUTS); do test -f $$file || { echo "FAIL  missing input $$file"; exit 1; }; done
	@cmp -s $(CROSSTALK_PARASITICS)/SS.spef $(CROSSTALK_PARASITICS)/FF.spef || { echo "FAIL  the corners' parasitics differ"; exit 1; }
	@mkdir -p $(CROSSTALK)
	python3 scripts/parallel_runs.py --def $(TOP_RESULTS)/$(CROSSTALK_STAGE).odb.def --abstract $(PART_VIEWS)/sched_part.lef \
	  --block sched_part --core-margin $(CROSSTALK_CORE_MARGIN) --spef $(CROSSTALK_PARASITICS)/SS.spef --runs $(CROSSTALK_RUNS) \
	  --report $(CROSSTALK)/parallel_runs.tsv --nets $(CROSSTALK)/nets.txt --clock-spef $(CROSSTALK)/clock_nets.spef
	$(TOP_ORFS) LOG_DIR=$(abspath $(CROSSTALK)) run RUN_SCRIPT=$(abspath flow/crosstalk_timing.tcl) \
	  RUN_LOG_NAME_STEM=crosstalk_timing CROSSTALK_ODB=$(abspath $(TOP_RESULTS)/$(CROSSTALK_STAGE).odb) \
	  CROSSTALK_NETS=$(abspath $(CROSSTALK)/nets.txt) CROSSTALK_TIMING=$(abspath $(CROSSTALK)/net_timing.tsv) \
	  CROSSTALK_SPEF_SLOW=$(abspath $(CROSSTALK_PARASITICS)/SS.spef) CROSSTALK_SPEF_FAST=$(abspath $(CROSSTALK_PARASITICS)/FF.spef) \
	  CROSSTALK_CLOCK_SPEF=$(abspath $(CROSSTALK)/clock_nets.spef)
$(eval $(call level_stages,rideau_sched,TOP))

# The bump map of the IR-drop run comes from the top's M9 straps, and is committed with its generator.
.PHONY: bumps
bumps: $(TOP_RESULTS)/2_floorplan.odb.def flow/rideau_sched/bumps.py
	python3 flow/rideau_sched/bumps.py $< signoff/rideau_sched.bumps.toml

# ==============================================================================
# CI FLOW
# ==============================================================================
include tools/equivalence.mk

# The partition through placement, then in turn: its constraints in both modes, its macros and supplies,
# the placed netlist against the RTL, and the floorplan and scan targets. Each step stops the target.
PART_MODES := func shift
PART_MACRO_ORIENTATIONS := MY
PART_CHECK_CONSTRAINTS ?= constraints

.PHONY: ci-flow flow-checks-part equivalence-part
ci-flow:
	$(MAKE) --no-print-directory place-part
	$(MAKE) --no-print-directory flow-checks-part
	$(MAKE) --no-print-directory equivalence-part
	$(MAKE) --no-print-directory floorplan-check

flow-checks-part: $(PART_CHECK_ODB)
	for mode in $(PART_MODES); do \
	  $(PART_ORFS) run RUN_SCRIPT=$(abspath flow/check_constraints.tcl) RUN_LOG_NAME_STEM=check_constraints_$$mode \
	    CHECK_ODB=$(abspath $<) CHECK_SDC=$(PART_CHECK_CONSTRAINTS)/sched_part_$$mode.sdc || exit 1; \
	done
	$(PART_ORFS) run RUN_SCRIPT=$(abspath flow/check_layout.tcl) RUN_LOG_NAME_STEM=check_layout \
	  CHECK_ODB=$(abspath $<) CHECK_MACRO_ORIENTATIONS="$(PART_MACRO_ORIENTATIONS)"

equivalence-part: $(PART_CHECK_ODB)
	$(call equivalence_check,sched_part,PART,$<,clk,scan_en: 0,scan_out)

# ==============================================================================
# PICTURES
# ==============================================================================
# Layout pictures for the documents, without a window: the partition's placement density drawn by OpenROAD from the
# DEF of its last stage, and the routed top drawn by KLayout from its GDS.
PICTURE_EXE := /usr/local/bin/openroad
PART_PICTURE_STAGE ?= 6_final

.PHONY: pictures
pictures: doc/images/sched_part.png doc/images/rideau_sched.png

doc/images/sched_part.png: $(PART_RESULTS)/$(PART_PICTURE_STAGE).odb.def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(PART_ORFS) OPENROAD_EXE=$(PICTURE_EXE) run RUN_SCRIPT=$(abspath flow/picture.tcl) \
	  RUN_LOG_NAME_STEM=picture PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) PICTURE_HEIGHT=500

# The top as routed, drawn by KLayout from its GDS, which holds the partitions: cells, M2 to M7 and the outlines of
# the die, the partitions and their SRAMs. The kit's SRAM cells are empty in the GDS, so their outlines come from
# the partition's macro LEFs.
LAYOUT_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
doc/images/rideau_sched.png: $(TOP_RESULTS)/6_final.gds flow/layout_picture.py
	@mkdir -p $(@D)
	lefs="$$($(PART_ORFS) print-ADDITIONAL_LEFS | sed -n 's/^ADDITIONAL_LEFS: //p')"; \
	test -n "$$lefs" || { echo "picture: no LEF of the partition's macros"; exit 1; }; \
	$(LAYOUT_PICTURE_PYTHON) flow/layout_picture.py --gds $< $$(printf -- '--lef %s ' $$lefs) --output $@ --height 1500

# The landing checks read the results folders of both levels, so they come last.
include mk/ci.mk

# The project's own checks of the layouts and of the design, then sign-off of both levels with them, outside CI
include mk/physical_checks.mk
include mk/checks.mk
include mk/signoff.mk

# The hand-off gathers the results of the flow and of the checks, so it comes last.
include mk/handoff.mk
