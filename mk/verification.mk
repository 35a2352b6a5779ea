# ==============================================================================
# VERIFICATION
# ==============================================================================
# The testbench runs in Verilator once per test, as sign-off runs it, and in the simulator in four states
# and from a random start (tools/sim.mk). The protocol models run outside CI.
BENCH_BUILD := $(BUILD)/bench
BENCH_TESTS := workload queues shaping commit power fade registers partitions selection pool
BENCH_FILES := model/sched_model_pkg.sv tb/rideau_sched_tb.sv $(sort $(wildcard rtl/*.v)) $(sort $(wildcard models/*.v))
SIM_MACRO_MODELS := $(sort $(wildcard models/*.v))

.PHONY: bench model

$(BENCH_BUILD)/obj/Vrideau_sched_tb: $(BENCH_FILES)
	@mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --assert --x-initial unique --x-assign unique \
	  --timescale 1ns/1ps -Mdir $(@D) --top-module rideau_sched_tb $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1

# Each test passes when its last line is BENCH PASS. The reset test also starts from a random state.
bench: $(BENCH_BUILD)/obj/Vrideau_sched_tb
	@status=0; for test in $(BENCH_TESTS) resets; do \
	  extra=; [ $$test = resets ] && extra="+verilator+rand+reset+2 +verilator+seed+5"; \
	  $< +test=$$test $$extra +period_ns=1.111 > $(BENCH_BUILD)/$$test.log 2>&1; \
	  if grep -v '^- ' $(BENCH_BUILD)/$$test.log | grep -v '^\s*$$' | tail -1 | grep -q '^BENCH PASS'; then echo "bench $$test: pass"; \
	  else echo "bench $$test: FAIL, see $(BENCH_BUILD)/$$test.log"; status=1; fi; \
	done; exit $$status

include tools/sim.mk
include model/model.mk
include model/queue.mk

model: model-messages model-queue
