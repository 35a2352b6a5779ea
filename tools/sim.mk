# SIMULATOR
# The testbench runs in Poppy once per test, from the project root, with the clock period that sign-off
# adds. sim-four-state runs in four states; sim-random starts the design from a random two-state state.
# SIM_MACRO_MODELS names the simulation models of the SRAM and register-file macros and of the clock-gate
# cell, with their LEF pins; the kit's fakeram Verilog ORs writes and cannot stand in for them.
POPPY_EXE ?= /usr/local/bin/poppy
SIM_TESTS ?= workload queues shaping commit power fade registers resets partitions selection pool
SIM_SEED ?= 1
SIM_MACRO_MODELS ?=
SIM_BUILD := $(BUILD)/sim
SIM_FILES = model/sched_model_pkg.sv tb/rideau_sched_tb.sv $(wildcard rtl/*.v) $(SIM_MACRO_MODELS)
SIM_RUN = $(POPPY_EXE) sim -f $(SIM_BUILD)/files.f --top rideau_sched_tb --seed $(SIM_SEED) \
          --build-threads $(THREADS) --cache $(SIM_BUILD)/cache

.PHONY: sim-four-state sim-random

$(SIM_BUILD)/files.f: FORCE
	@test -n "$(SIM_MACRO_MODELS)" || { echo "sim: SIM_MACRO_MODELS is not set"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_FILES) > $@

# A test passes when the simulator exits 0, which a failed assertion prevents, and its log ends in BENCH PASS.
define sim_tests
	@status=0; for test in $(SIM_TESTS); do \
	  log=$(SIM_BUILD)/$(2)_$$test.log; \
	  $(SIM_RUN) $(1) +test=$$test +period_ns=1.111 > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep -v '^\s*$$' $$log | tail -1 | grep -q '^BENCH PASS'; then echo "$(2) $$test: pass"; \
	  else echo "$(2) $$test: FAIL (exit $$code), see $$log"; status=1; fi; \
	done; exit $$status
endef

sim-four-state: $(SIM_BUILD)/files.f
	$(call sim_tests,,four_state)

sim-random: $(SIM_BUILD)/files.f
	$(call sim_tests,--two-state=random:$(SIM_SEED) --two-state-module rideau_sched,random)
