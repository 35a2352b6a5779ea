# ==============================================================================
# PROJECT CHECKS
# ==============================================================================
# Each check prints one PASS or FAIL line with its figure, and stops make on a miss or on a missing input.
CHECKS_BUILD := $(BUILD)/checks
CHECKS_THREADS ?= $(THREADS)
CHECKS_PART_RESULTS ?= $(BUILD)/flow/results/asap7/sched_part/base
CHECKS_TOP_RESULTS ?= $(BUILD)/flow/results/asap7/rideau_sched/base
CHECKS_MACRO_MODELS := models/fakeram_256x64.v models/fakeregfile_64x64.v models/ICGx2_ASAP7_75t_R.v

.PHONY: checks check-scan-part check-scan-top check-xcheck check-idle-power check-idle-power-part \
  check-idle-power-top

checks:
	@status=0; for check in check-scan-part check-scan-top check-xcheck check-idle-power-part check-idle-power-top; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

# CELL MODELS
CELL_LIBRARY_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_MODELS := $(CHECKS_BUILD)/models/asap7_cells_tt.v

$(CELL_MODELS): scripts/cell_models.tcl
	@mkdir -p $(@D)
	CELL_LIBRARY_DIR=$(CELL_LIBRARY_DIR) CELL_MODELS=$@ TMPDIR=/tmp yosys -q -c $< > $(@D)/cell_models.log 2>&1 \
	  || { echo "cell models: FAIL, see $(@D)/cell_models.log"; rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# SCAN SHIFT
# ------------------------------------------------------------------------------
# The partition alone, and the top with every copy of the partition replaced by a shift model of its chain
# list, so that chains 8 to 15 run through the top's own flops and chains 0 to 7 through the top's links
# and all eight copies. The partition check must fail on tests/cases/scan_broken_link.v with its chain list
# (SCAN_PART_NETLIST, SCAN_PART_CHAINS), whose chain 5 skips a flop. The top check must fail with
# SCAN_TOP_MODEL_SWAP=0,2, which exchanges the lengths of chains 0 and 2 in the model only.
SCAN_PART_NETLIST ?= $(CHECKS_PART_RESULTS)/6_final.v
SCAN_PART_CHAINS ?= $(CHECKS_PART_RESULTS)/scan_chains.txt
SCAN_TOP_NETLIST ?= $(CHECKS_TOP_RESULTS)/6_final.v
SCAN_TOP_CHAINS ?= $(CHECKS_TOP_RESULTS)/scan_chains.txt
SCAN_TOP_MODEL_SWAP ?=
SCAN_SHIFT = python3 scripts/scan_shift.py --models $(CELL_MODELS) $(addprefix --models ,$(CHECKS_MACRO_MODELS)) \
  --threads $(CHECKS_THREADS) --clock clk

check-scan-part: $(CELL_MODELS)
	@$(SCAN_SHIFT) --top sched_part --netlist $(SCAN_PART_NETLIST) --chains $(SCAN_PART_CHAINS) \
	  --hold rst_n=1 --build $(CHECKS_BUILD)/scan_sched_part

check-scan-top: $(CELL_MODELS)
	@$(SCAN_SHIFT) --top rideau_sched --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --partition sched_part --partition-ports $(SCAN_PART_NETLIST) --partition-chains $(SCAN_PART_CHAINS) \
	  $(if $(SCAN_TOP_MODEL_SWAP),--swap-model-chains $(SCAN_TOP_MODEL_SWAP)) --clock pclk \
	  --hold rst_n=1 --hold presetn=1 --build $(CHECKS_BUILD)/scan_rideau_sched

# ------------------------------------------------------------------------------
# FOUR-STATE CONTROL OUTPUTS
# ------------------------------------------------------------------------------
# The simulator's own run is in tools/checks_sim.mk. The check must fail with
# XCHECK_CASE=tests/cases/xcheck_unknown_count.sv, which makes one beam's count unknown in mid-traffic.
include tools/checks_sim.mk

check-xcheck: $(XCHECK_BUILD)/files.f
	@$(XCHECK_SIM) > $(XCHECK_BUILD)/xcheck.log 2>&1; \
	  python3 scripts/four_state_report.py --log $(XCHECK_BUILD)/xcheck.log --exit-code $$?

# ------------------------------------------------------------------------------
# IDLE POWER
# ------------------------------------------------------------------------------
# The RTL workload run gives the full-load and idle windows. The same run at gate level gives the activity of
# partition 0 (with the partition's routed netlist in every copy) or of the whole design (with the top's as
# well), and OpenSTA the standard cells' power at the typical corner with the routed parasitics.
# The check must fail with POWER_WINDOWS_LOG=tests/cases/power_windows_no_idle.log, which has no idle window.
POWER_LIMIT := 15
POWER_BUILD := $(CHECKS_BUILD)/power
POWER_PART_NETLIST ?= $(CHECKS_PART_RESULTS)/6_final.v
POWER_PART_SPEF ?= $(CHECKS_PART_RESULTS)/6_final.spef
POWER_TOP_NETLIST ?= $(CHECKS_TOP_RESULTS)/6_final.v
POWER_TOP_SPEF ?= $(CHECKS_TOP_RESULTS)/6_final.spef
POWER_LIBERTY = $(foreach threshold,RVT LVT SLVT,$(foreach group,AO OA INVBUF SIMPLE SEQ, \
  $(firstword $(sort $(wildcard $(CELL_LIBRARY_DIR)/asap7sc7p5t_$(group)_$(threshold)_TT_nldm_*.lib*))))) \
  $(CELL_LIBRARY_DIR)/fakeram_256x64.lib $(CELL_LIBRARY_DIR)/fakeregfile_64x64.lib
POWER_BENCH_SOURCES = model/sched_model_pkg.sv tb/rideau_sched_tb.sv $(CHECKS_MACRO_MODELS) $(CELL_MODELS)
POWER_WINDOWS_LOG ?= $(POWER_BUILD)/rtl_workload.log
POWER_CHECK = python3 scripts/idle_power.py --limit $(POWER_LIMIT) --rtl-log $(POWER_WINDOWS_LOG) \
  $(addprefix --liberty ,$(POWER_LIBERTY))
include tools/power_sim.mk

check-idle-power: check-idle-power-part check-idle-power-top

# The RTL bench is the one that make bench builds.
$(POWER_BUILD)/rtl_workload.log: $(BENCH_BUILD)/obj/Vrideau_sched_tb
	@mkdir -p $(@D)
	$< +test=workload +period_ns=1.111 > $@ 2>&1 || { echo "RTL workload run: FAIL, see $@"; exit 1; }

# The gate-level runs are made only when the level's netlist is there, so that a missing one fails in the
# check at once. The three runs of a level go side by side.
POWER_GATE_FILES = $(addprefix $(1)/,workload.log full.saif idle.saif)
POWER_GATE_ARGUMENTS = --gate-log $(1)/workload.log --activity full=$(1)/full.saif --activity idle=$(1)/idle.saif

# Partition 0 of the bench, the other seven and the top being RTL
check-idle-power-part: $(if $(wildcard $(POWER_PART_NETLIST)),$(POWER_WINDOWS_LOG))
	$(if $(wildcard $(POWER_PART_NETLIST)),@$(MAKE) --no-print-directory -j 3 $(call POWER_GATE_FILES,$(POWER_PART_GATE)))
	@$(POWER_CHECK) --level sched_part --top sched_part --netlist $(POWER_PART_NETLIST) \
	  --spef .=$(POWER_PART_SPEF) --sdc constraints/sched_part_func.sdc \
	  $(call POWER_GATE_ARGUMENTS,$(POWER_PART_GATE)) --activity-scope '$(POWER_PART_SCOPE)' \
	  --build $(POWER_BUILD)/sched_part

# The whole design, with the top's routed netlist and every partition's
check-idle-power-top: $(if $(wildcard $(POWER_TOP_NETLIST)),$(POWER_WINDOWS_LOG))
	$(if $(wildcard $(POWER_TOP_NETLIST)),@$(MAKE) --no-print-directory -j 3 $(call POWER_GATE_FILES,$(POWER_TOP_GATE)))
	@$(POWER_CHECK) --level rideau_sched --top rideau_sched --netlist $(POWER_TOP_NETLIST) \
	  --netlist $(POWER_PART_NETLIST) --spef .=$(POWER_TOP_SPEF) \
	  $(foreach partition,0 1 2 3 4 5 6 7,--spef slice[$(partition)].scheduler=$(POWER_PART_SPEF)) \
	  --sdc constraints/rideau_sched_func.sdc $(call POWER_GATE_ARGUMENTS,$(POWER_TOP_GATE)) \
	  --activity-scope '$(POWER_TOP_SCOPE)' --build $(POWER_BUILD)/rideau_sched
