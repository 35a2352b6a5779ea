# ==============================================================================
# PHYSICAL CHECKS
# ==============================================================================
# The project's own checks of the layouts, beside sign-off: flat timing across both levels, the SLVT share and the
# floorplan figures of both levels. Each prints one line for each figure and stops make on a miss. They read the
# flow's results and never start a flow stage, so a missing database, netlist or SPEF fails them. Reports and logs
# go to $(BUILD)/checks/physical.
PHYSICAL_CHECKS := $(BUILD)/checks/physical
CHECK_PART_STAGE ?= 6_final
CHECK_TOP_STAGE ?= 6_final
STA_EXE := /usr/local/bin/sta

# Fails unless every file named exists.
define require
	@for file in $(1); do test -f $$file || { echo "FAIL  missing input $$file"; exit 1; }; done
endef

.PHONY: physical-checks flat-timing slvt-share floorplan-part-final floorplan-top view-corners

# Every check in turn, on after a failure. Targets of this file are called through the makefile that includes it.
physical-checks:
	@failed=0; for check in flat-timing slvt-share floorplan-part-final floorplan-top view-corners; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { failed=$$((failed + 1)); echo "$$check: FAIL"; }; \
	done; test $$failed -eq 0

# ------------------------------------------------------------------------------
# FLAT TIMING
# ------------------------------------------------------------------------------
# Both levels linked as one hierarchy, with each partition copy's own parasitics, under the top's functional
# constraints: setup at the slow corner and hold at the fast one, a session each, two at a time.
# With a top stage before 6_final, its netlist is written from that stage's database and timed without its
# parasitics: a trial of the linking, whose only results are the paths inside the partitions.
FLAT_THREADS := $(shell echo $$(( ($(THREADS) + 1) / 2 )))
FLAT_CORNERS := slow fast
FLAT_PART_NETLIST := $(PART_RESULTS)/6_final.v
FLAT_PART_SPEF := $(PART_RESULTS)/6_final.spef
ifeq ($(CHECK_TOP_STAGE),6_final)
FLAT_TOP_NETLIST := $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF := $(TOP_RESULTS)/6_final.spef
else
FLAT_TOP_NETLIST := $(PHYSICAL_CHECKS)/rideau_sched_$(CHECK_TOP_STAGE).v
FLAT_TOP_SPEF :=
endif

flat-timing:
	$(call require,$(FLAT_PART_NETLIST) $(FLAT_PART_SPEF) $(FLAT_TOP_SPEF) \
	  $(if $(FLAT_TOP_SPEF),$(FLAT_TOP_NETLIST),$(TOP_RESULTS)/$(CHECK_TOP_STAGE).odb))
	@mkdir -p $(PHYSICAL_CHECKS)
	rm -f $(foreach corner,$(FLAT_CORNERS),$(PHYSICAL_CHECKS)/flat_timing_$(corner).rpt)
	$(if $(FLAT_TOP_SPEF),,$(TOP_ORFS) LOG_DIR=$(abspath $(PHYSICAL_CHECKS)) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) \
	  RUN_LOG_NAME_STEM=write_netlist_top NETLIST_ODB=$(abspath $(TOP_RESULTS)/$(CHECK_TOP_STAGE).odb) \
	  NETLIST_DROP_PORTS= NETLIST_FILE=$(abspath $(FLAT_TOP_NETLIST)) > /dev/null)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 2 $(addprefix flat-timing-,$(FLAT_CORNERS))
	tclsh flow/checks/flat_timing_verdict.tcl $(foreach corner,$(FLAT_CORNERS),$(PHYSICAL_CHECKS)/flat_timing_$(corner).rpt)

.PHONY: $(addprefix flat-timing-,$(FLAT_CORNERS))
$(addprefix flat-timing-,$(FLAT_CORNERS)): flat-timing-%:
	$(PART_ORFS) OPENROAD_EXE=$(STA_EXE) NUM_CORES=$(FLAT_THREADS) LOG_DIR=$(abspath $(PHYSICAL_CHECKS)) \
	  run RUN_SCRIPT=$(abspath flow/checks/flat_timing.tcl) RUN_LOG_NAME_STEM=flat_timing_$* FLAT_CORNER=$* \
	  FLAT_TOP=rideau_sched FLAT_PARTITION=sched_part FLAT_SDC=constraints/rideau_sched_func.sdc \
	  FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(if $(FLAT_TOP_SPEF),$(abspath $(FLAT_TOP_SPEF))) \
	  FLAT_PARTITION_NETLIST=$(abspath $(FLAT_PART_NETLIST)) FLAT_PARTITION_SPEF=$(abspath $(FLAT_PART_SPEF)) \
	  FLAT_REPORT=$(abspath $(PHYSICAL_CHECKS)/flat_timing_$*.rpt) > /dev/null

# ------------------------------------------------------------------------------
# SLVT SHARE
# ------------------------------------------------------------------------------
# Standard cells of each level's database by threshold voltage, and over the whole design with the partition counted
# once for each copy that the top places.
slvt-share:
	$(call require,$(PART_RESULTS)/$(CHECK_PART_STAGE).odb $(TOP_RESULTS)/$(CHECK_TOP_STAGE).odb)
	@mkdir -p $(PHYSICAL_CHECKS)
	rm -f $(PHYSICAL_CHECKS)/cell_mix_sched_part.rpt $(PHYSICAL_CHECKS)/cell_mix_rideau_sched.rpt
	$(PART_ORFS) LOG_DIR=$(abspath $(PHYSICAL_CHECKS)) run RUN_SCRIPT=$(abspath flow/checks/cell_mix.tcl) \
	  RUN_LOG_NAME_STEM=cell_mix_sched_part CHECK_ODB=$(abspath $(PART_RESULTS)/$(CHECK_PART_STAGE).odb) \
	  CHECK_REPORT=$(abspath $(PHYSICAL_CHECKS)/cell_mix_sched_part.rpt) > /dev/null
	$(TOP_ORFS) LOG_DIR=$(abspath $(PHYSICAL_CHECKS)) run RUN_SCRIPT=$(abspath flow/checks/cell_mix.tcl) \
	  RUN_LOG_NAME_STEM=cell_mix_rideau_sched CHECK_ODB=$(abspath $(TOP_RESULTS)/$(CHECK_TOP_STAGE).odb) \
	  CHECK_REPORT=$(abspath $(PHYSICAL_CHECKS)/cell_mix_rideau_sched.rpt) > /dev/null
	tclsh flow/checks/slvt_share.tcl $(PHYSICAL_CHECKS)/cell_mix_sched_part.rpt $(PHYSICAL_CHECKS)/cell_mix_rideau_sched.rpt

# ------------------------------------------------------------------------------
# CELL CLASSES
# ------------------------------------------------------------------------------
# Cells of each level's database by class (synthesis, taps, port, tree, repair and hold buffers, fill), found by
# instance name and master against the level's synthesized netlist, and the whole design with eight copies. An
# instance in no class or in two fails it. A measurement beside the checks, with no bar.
.PHONY: cell-classes
cell-classes:
	$(call require,$(PART_RESULTS)/$(CHECK_PART_STAGE).odb $(TOP_RESULTS)/$(CHECK_TOP_STAGE).odb \
	  $(PART_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v)
	@mkdir -p $(PHYSICAL_CHECKS)
	rm -f $(PHYSICAL_CHECKS)/cell_classes_sched_part.rpt $(PHYSICAL_CHECKS)/cell_classes_rideau_sched.rpt
	$(PART_ORFS) LOG_DIR=$(abspath $(PHYSICAL_CHECKS)) run RUN_SCRIPT=$(abspath flow/checks/cell_classes.tcl) \
	  RUN_LOG_NAME_STEM=cell_classes_sched_part CHECK_ODB=$(abspath $(PART_RESULTS)/$(CHECK_PART_STAGE).odb) \
	  CHECK_NETLIST=$(abspath $(PART_RESULTS)/1_2_yosys.v) \
	  CHECK_REPORT=$(abspath $(PHYSICAL_CHECKS)/cell_classes_sched_part.rpt) > /dev/null
	$(TOP_ORFS) LOG_DIR=$(abspath $(PHYSICAL_CHECKS)) run RUN_SCRIPT=$(abspath flow/checks/cell_classes.tcl) \
	  RUN_LOG_NAME_STEM=cell_classes_rideau_sched CHECK_ODB=$(abspath $(TOP_RESULTS)/$(CHECK_TOP_STAGE).odb) \
	  CHECK_NETLIST=$(abspath $(TOP_RESULTS)/1_2_yosys.v) \
	  CHECK_REPORT=$(abspath $(PHYSICAL_CHECKS)/cell_classes_rideau_sched.rpt) > /dev/null
	tclsh flow/checks/cell_classes_table.tcl $(PHYSICAL_CHECKS)/cell_classes_sched_part.rpt \
	  $(PHYSICAL_CHECKS)/cell_classes_rideau_sched.rpt

# ------------------------------------------------------------------------------
# FLOORPLAN FIGURES
# ------------------------------------------------------------------------------
# The partition's own floorplan and scan check, as CI runs it on the placement, here on a later database.
floorplan-part-final:
	$(call require,$(PART_RESULTS)/$(CHECK_PART_STAGE).odb $(PART_RESULTS)/1_2_yosys.v)
	@mkdir -p $(PHYSICAL_CHECKS)
	$(PART_ORFS) LOG_DIR=$(abspath $(PHYSICAL_CHECKS)) run RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) \
	  RUN_LOG_NAME_STEM=floorplan_sched_part CHECK_ODB=$(abspath $(PART_RESULTS)/$(CHECK_PART_STAGE).odb) \
	  CHECK_NETLIST=$(abspath $(PART_RESULTS)/1_2_yosys.v)

# The top: partition pairs and orientations, outline, utilization, channels, pin sides and routing layers.
floorplan-top:
	$(call require,$(TOP_RESULTS)/$(CHECK_TOP_STAGE).odb)
	@mkdir -p $(PHYSICAL_CHECKS)
	$(TOP_ORFS) LOG_DIR=$(abspath $(PHYSICAL_CHECKS)) run RUN_SCRIPT=$(abspath flow/checks/floorplan_top.tcl) \
	  RUN_LOG_NAME_STEM=floorplan_rideau_sched CHECK_ODB=$(abspath $(TOP_RESULTS)/$(CHECK_TOP_STAGE).odb)

# ------------------------------------------------------------------------------
# PARTITION VIEWS BY CORNER
# ------------------------------------------------------------------------------
# Each timing view must carry its own corner's clock-to-output, since the top's hold across the boundary is read
# from the fast one. The check must fail with VIEW_CHECK_FAST set to the slow view.
VIEW_CHECK_SLOW ?= $(PART_VIEWS)/sched_part_slow.lib
VIEW_CHECK_TYPICAL ?= $(PART_VIEWS)/sched_part_typical.lib
VIEW_CHECK_FAST ?= $(PART_VIEWS)/sched_part_fast.lib

view-corners:
	$(call require,$(VIEW_CHECK_SLOW) $(VIEW_CHECK_TYPICAL) $(VIEW_CHECK_FAST))
	tclsh flow/checks/view_corners.tcl clk $(VIEW_CHECK_SLOW) $(VIEW_CHECK_TYPICAL) $(VIEW_CHECK_FAST)
