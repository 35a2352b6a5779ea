# ==============================================================================
# HAND-OFF VIEWS
# ==============================================================================
# Both levels' layouts, abstracts, timing views, routed netlists, parasitics and constraints, the whole design's
# netlist, the port budgets and the idle-power reports, gathered in one folder for chip integration. Each view is
# then read back once in the tools that the chip team uses on it, and a view that is missing or can't be read
# fails the target.
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/flow/logs/handoff
GDS_PYTHON := $(or $(PYTHON_EXE),python3)
.DEFAULT_GOAL := handoff

# ------------------------------------------------------------------------------
# TOP VIEWS
# ------------------------------------------------------------------------------
# The top as a block for the chip: its abstract and a timing view for each corner, one corner a session, from its
# last database, with the partitions by their own views of the same corner.
TOP_VIEWS := $(BUILD)/flow/views/rideau_sched
VIEW_CORNERS := slow typical fast

.PHONY: top-views
top-views: $(TOP_VIEWS)/rideau_sched.lef
$(TOP_VIEWS)/rideau_sched.lef: $(TOP_RESULTS)/6_final.odb $(PART_VIEWS)/sched_part.lef flow/rideau_sched/views.tcl
	@mkdir -p $(TOP_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/rideau_sched/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_ODB=$(abspath $<) VIEW_DIR=$(abspath $(TOP_VIEWS)) \
	    $(call timing_options,6_final) || { rm -f $@; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# PORT BUDGETS
# ------------------------------------------------------------------------------
# The input and output delays of every port of each level in each mode, as the timing tool holds them on the
# routed design. The partition's first budgets (35% of the period for an input's arrival, 65% for an output
# delay) are its constraints read with the two shares held at those values.
BUDGETS := $(BUILD)/flow/budgets
BUDGET_FIRST_SHARES := input_arrival_share 0.35 output_leave_share 0.35

# $(1) level, $(2) prefix of its variables, $(3) mode, $(4) report name, $(5) shares held
define port_budget
$(BUDGETS)/$(4).rpt: $$($(2)_RESULTS)/6_final.odb constraints/$(1)_$(3).sdc constraints/$(1)_common.sdc flow/port_budgets.tcl
	@mkdir -p $$(@D)
	$$($(2)_ORFS) LOG_DIR=$$(abspath $$(@D)) run RUN_SCRIPT=$$(abspath flow/port_budgets.tcl) RUN_LOG_NAME_STEM=$(4) \
	  BUDGET_ODB=$$(abspath $$<) BUDGET_SDC=constraints/$(1)_$(3).sdc BUDGET_REPORT=$$(abspath $$@) \
	  $(if $(5),BUDGET_SHARES="$(5)") > /dev/null
endef
$(foreach mode,func shift,$(eval $(call port_budget,sched_part,PART,$(mode),sched_part_budgets_$(mode))))
$(foreach mode,func shift,$(eval $(call port_budget,sched_part,PART,$(mode),sched_part_budgets_$(mode)_before,$(BUDGET_FIRST_SHARES))))
$(foreach mode,func shift,$(eval $(call port_budget,rideau_sched,TOP,$(mode),rideau_sched_budgets_$(mode))))
PART_BUDGETS := $(foreach mode,func shift,$(BUDGETS)/sched_part_budgets_$(mode).rpt $(BUDGETS)/sched_part_budgets_$(mode)_before.rpt)
TOP_BUDGETS := $(foreach mode,func shift,$(BUDGETS)/rideau_sched_budgets_$(mode).rpt)

.PHONY: budgets
budgets: $(PART_BUDGETS) $(TOP_BUDGETS)

# ------------------------------------------------------------------------------
# IDLE POWER
# ------------------------------------------------------------------------------
# The hand-off takes the reports that the idle-power checks write. The routed netlists and parasitics that they
# read come with each level's last database, so a report is made again, by its check, only when it is missing or
# older than one of those databases: the whole design's check takes about 55 minutes, and make signoff has run
# both checks before it gathers the hand-off. A change of the bench or of the check alone is not followed here.
POWER_PART_REPORT := $(POWER_BUILD)/sched_part/power.log
POWER_TOP_REPORT := $(POWER_BUILD)/rideau_sched/power.log

$(POWER_PART_REPORT): $(PART_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-idle-power-part
$(POWER_TOP_REPORT): $(TOP_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-idle-power-top

# ------------------------------------------------------------------------------
# HAND-OFF FOLDER
# ------------------------------------------------------------------------------
# The whole design's netlist is the top's routed netlist followed by the partition's, so that its one sched_part
# module serves all eight copies and the file links on its own. The constraints go out as committed, and also as
# the timing tool writes them back from the budget runs (*_resolved.sdc), because the committed ones source the
# common file and the sign-off helper by their paths here.
HANDOFF_PART := $(addprefix $(HANDOFF)/sched_part/sched_part,.gds .lef _slow.lib _typical.lib _fast.lib .v .spef \
  _func.sdc _shift.sdc _common.sdc _func_resolved.sdc _shift_resolved.sdc _budgets_func.rpt _budgets_shift.rpt \
  _budgets_func_before.rpt _budgets_shift_before.rpt _idle_power.log)
HANDOFF_TOP := $(addprefix $(HANDOFF)/rideau_sched/rideau_sched,.gds .lef _slow.lib _typical.lib _fast.lib .v .spef \
  _func.sdc _shift.sdc _common.sdc _func_resolved.sdc _shift_resolved.sdc _budgets_func.rpt _budgets_shift.rpt \
  _idle_power.log)
HANDOFF_FILES := $(HANDOFF_PART) $(HANDOFF_TOP) $(HANDOFF)/rideau_sched_flat.v

.PHONY: handoff handoff-read-back
handoff: $(PART_RESULTS)/6_final.gds $(PART_VIEWS)/sched_part.lef $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/rideau_sched.lef \
  $(PART_BUDGETS) $(TOP_BUDGETS) $(POWER_PART_REPORT) $(POWER_TOP_REPORT)
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/sched_part $(HANDOFF)/rideau_sched
	cp $(PART_RESULTS)/6_final.gds $(HANDOFF)/sched_part/sched_part.gds
	cp $(PART_VIEWS)/sched_part.lef $(foreach corner,$(VIEW_CORNERS),$(PART_VIEWS)/sched_part_$(corner).lib) $(HANDOFF)/sched_part/
	cp $(PART_RESULTS)/6_final.v $(HANDOFF)/sched_part/sched_part.v
	cp $(PART_RESULTS)/6_final.spef $(HANDOFF)/sched_part/sched_part.spef
	cp constraints/sched_part_func.sdc constraints/sched_part_shift.sdc constraints/sched_part_common.sdc $(HANDOFF)/sched_part/
	cp $(PART_BUDGETS) $(HANDOFF)/sched_part/
	for mode in func shift; do cp $(BUDGETS)/sched_part_budgets_$$mode.sdc $(HANDOFF)/sched_part/sched_part_$${mode}_resolved.sdc; done
	cp $(POWER_PART_REPORT) $(HANDOFF)/sched_part/sched_part_idle_power.log
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/rideau_sched/rideau_sched.gds
	cp $(TOP_VIEWS)/rideau_sched.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/rideau_sched_$(corner).lib) $(HANDOFF)/rideau_sched/
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/rideau_sched/rideau_sched.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/rideau_sched/rideau_sched.spef
	cp constraints/rideau_sched_func.sdc constraints/rideau_sched_shift.sdc constraints/rideau_sched_common.sdc $(HANDOFF)/rideau_sched/
	cp $(TOP_BUDGETS) $(HANDOFF)/rideau_sched/
	for mode in func shift; do cp $(BUDGETS)/rideau_sched_budgets_$$mode.sdc $(HANDOFF)/rideau_sched/rideau_sched_$${mode}_resolved.sdc; done
	cp $(POWER_TOP_REPORT) $(HANDOFF)/rideau_sched/rideau_sched_idle_power.log
	cat $(TOP_RESULTS)/6_final.v $(PART_RESULTS)/6_final.v > $(HANDOFF)/rideau_sched_flat.v
	$(MAKE) --no-print-directory handoff-read-back
	@ls -l $(HANDOFF) $(HANDOFF)/*

# ------------------------------------------------------------------------------
# READ-BACK
# ------------------------------------------------------------------------------
# Abstracts and timing views in the place-and-route tool, each netlist linked by the timing tool (the partition
# against the cells and SRAMs, the top against the cells and the partition's slow view, the whole design against
# the cells and SRAMs alone) with its parasitics, each GDS in KLayout, and the reports for their sections.
# It must fail on a truncated abstract, on a top GDS without the partition cell and on a whole-design netlist
# without the sched_part module.
HANDOFF_LIBERTIES = $(foreach level,sched_part rideau_sched,$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib))

# Runs one session of the flow's tool, shows its pass and FAIL lines and fails with it.
define read_back
	$(1) LOG_DIR=$(abspath $(HANDOFF_LOGS)) run RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL) |^Error' $(HANDOFF_LOGS)/$(2).log; \
	  test $$status -eq 0 || { echo "FAIL  $(2): see $(HANDOFF_LOGS)/$(2).log"; exit 1; }
endef

handoff-read-back:
	@for file in $(HANDOFF_FILES); do test -s $$file || { echo "FAIL  missing or empty hand-off file $$file"; exit 1; }; done
	@mkdir -p $(HANDOFF_LOGS)
	@$(call read_back,$(PART_ORFS),read_back_views,RUN_SCRIPT=$(abspath flow/read_back_views.tcl) \
	  READ_BACK_BLOCKS="sched_part rideau_sched" READ_BACK_LEFS="$(abspath $(HANDOFF)/sched_part/sched_part.lef $(HANDOFF)/rideau_sched/rideau_sched.lef)" \
	  READ_BACK_LIBERTIES="$(abspath $(HANDOFF_LIBERTIES))")
	@$(call read_back,$(PART_ORFS) OPENROAD_EXE=$(STA_EXE),read_back_sched_part,RUN_SCRIPT=$(abspath flow/read_back_netlist.tcl) \
	  READ_BACK_NETLIST=$(abspath $(HANDOFF)/sched_part/sched_part.v) READ_BACK_TOP=sched_part \
	  READ_BACK_LIBERTIES='$$(SLOW_LIB_FILES)' READ_BACK_SPEF=$(abspath $(HANDOFF)/sched_part/sched_part.spef))
	@$(call read_back,$(PART_ORFS) OPENROAD_EXE=$(STA_EXE),read_back_rideau_sched,RUN_SCRIPT=$(abspath flow/read_back_netlist.tcl) \
	  READ_BACK_NETLIST=$(abspath $(HANDOFF)/rideau_sched/rideau_sched.v) READ_BACK_TOP=rideau_sched \
	  READ_BACK_LIBERTIES='$$(WC_NLDM_LIB_FILES) $(abspath $(HANDOFF)/sched_part/sched_part_slow.lib)' \
	  READ_BACK_INSTANCES="sched_part 8" READ_BACK_SPEF=$(abspath $(HANDOFF)/rideau_sched/rideau_sched.spef))
	@$(call read_back,$(PART_ORFS) OPENROAD_EXE=$(STA_EXE),read_back_flat,RUN_SCRIPT=$(abspath flow/read_back_netlist.tcl) \
	  READ_BACK_NETLIST=$(abspath $(HANDOFF)/rideau_sched_flat.v) READ_BACK_TOP=rideau_sched \
	  READ_BACK_LIBERTIES='$$(SLOW_LIB_FILES)' READ_BACK_INSTANCES="sched_part 8")
	@$(GDS_PYTHON) scripts/read_back_gds.py $(HANDOFF)/sched_part/sched_part.gds --top sched_part \
	  --cell fakeram_256x64=4 --cell fakeregfile_64x64=1
	@$(GDS_PYTHON) scripts/read_back_gds.py $(HANDOFF)/rideau_sched/rideau_sched.gds --top rideau_sched \
	  --cell sched_part=8 --cell fakeram_256x64=32 --cell fakeregfile_64x64=8 --block sched_part=$(HANDOFF)/sched_part/sched_part.gds
	@for report in $(filter %.rpt,$(HANDOFF_FILES)); do \
	  grep -q 'ports with a budget' $$report || { echo "FAIL  $$report: no count of ports at its end"; exit 1; }; \
	done; echo "pass  budget reports: $(words $(filter %.rpt,$(HANDOFF_FILES))) complete"
	@for report in $(filter %_idle_power.log,$(HANDOFF_FILES)); do \
	  for window in full idle; do \
	    sed -n "/^POWER WINDOW $$window/,\$$p" $$report | grep -q '^Total ' \
	      || { echo "FAIL  $$report: no power table of the $$window window"; exit 1; }; \
	  done; \
	done; echo "pass  idle-power reports: both windows in each"
