# INSTALLED TOOLS
FLOW_HOME ?= /opt/orfs/flow
SYNTH_EXE := /usr/local/bin/gatesyn
PNR_EXE := /usr/local/bin/laypnr

# FLOW
# OpenROAD-flow-scripts runs each stage in the place-and-route tool, with NUM_CORES as its thread count.
# Its working folders go under $(BUILD)/flow. It runs from the project root, where the constraints' paths count from.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
       OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) WORK_HOME=$(abspath $(BUILD)/flow)

# Target words for $(ORFS): synthesis by tools/synth.tcl, with the flow's variables for one level.
SYNTHESIS = YOSYS_EXE=$(SYNTH_EXE) RUN_YOSYS_ARGS=$(abspath tools/synth.tcl) run-yosys
