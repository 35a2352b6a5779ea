# GATE-LEVEL WORKLOAD
# The workload runs in Poppy with a level's routed netlist, in four states from an unknown start: once to its
# end, for the verdict and the windows, and once for each window, which writes the activity of the level's
# instance as SAIF from the window's start and ends the run at the window's end. Activity slows the simulator
# down, so the three runs go side by side.
POWER_SIM_THREADS ?= 4
POWER_SIM = $(POPPY_EXE) sim --top rideau_sched_tb --seed 1 --threads $(POWER_SIM_THREADS) \
  --build-threads $(POWER_SIM_THREADS) +test=workload +period_ns=1.111
power_window_ps = $(shell awk '$$1 == "FIGURE" && $$2 == "$(1)" { printf "%d", $$3 * 1000 + 0.5 }' $(POWER_WINDOWS_LOG))

# $(1) folder, $(2) source files, $(3) instance of the level in the bench
define power_gate_runs
$(1)/inputs.sums: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/workload.log: $(1)/inputs.sums
	@printf '%s\n' $(2) > $$(@D)/workload.f
	@$$(POWER_SIM) -f $$(@D)/workload.f --cache $$(@D)/cache_workload > $$@.run 2>&1 \
	  || { echo "gate-level workload run: FAIL, see $$@.run"; exit 1; }
	@mv $$@.run $$@

$(1)/full.saif $(1)/idle.saif: $(1)/%.saif: $(1)/inputs.sums $$(POWER_WINDOWS_LOG)
	@printf '%s\n' $(2) > $$(@D)/$$*.f
	@rm -f $$@
	@$$(POWER_SIM) -f $$(@D)/$$*.f --cache $$(@D)/cache_$$* --activity $$@.run --activity-scope '$(3)' \
	  --activity-from $$(call power_window_ps,$$*_start_ns) -timeout $$(call power_window_ps,$$*_end_ns) \
	  > $$(@D)/$$*.log 2>&1; test -s $$@.run || { echo "gate-level $$* window run: FAIL, see $$(@D)/$$*.log"; exit 1; }
	@mv $$@.run $$@
endef

POWER_PART_GATE := $(POWER_BUILD)/gate_part
POWER_TOP_GATE := $(POWER_BUILD)/gate_top
POWER_PART_SCOPE := rideau_sched_tb/dut/slice\[0\]/scheduler
POWER_TOP_SCOPE := rideau_sched_tb/dut

# The partition's runs keep the top's RTL; the whole design's have none.
POWER_PART_SOURCES = $(POWER_BENCH_SOURCES) $(POWER_PART_NETLIST) $(filter-out rtl/sched_part.v,$(sort $(wildcard rtl/*.v)))
$(eval $(call power_gate_runs,$(POWER_PART_GATE),$(POWER_PART_SOURCES),rideau_sched_tb.dut.slice[0].scheduler))
POWER_TOP_SOURCES = $(POWER_BENCH_SOURCES) $(POWER_TOP_NETLIST) $(POWER_PART_NETLIST)
$(eval $(call power_gate_runs,$(POWER_TOP_GATE),$(POWER_TOP_SOURCES),rideau_sched_tb.dut))
