# DESIGN
export DESIGN_NAME = rideau_sched
export DESIGN_NICKNAME = rideau_sched
export PLATFORM = asap7

# LIBRARIES
# The partition is a block here, with the abstract and the timing views of its last database.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export PARTITION_VIEWS ?= $(WORK_HOME)/views/sched_part
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/sched_part.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/sched_part_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/sched_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/sched_part_fast.lib
export ADDITIONAL_GDS = $(WORK_HOME)/results/asap7/sched_part/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# The platform sets DONT_USE_CELLS after this file, so it is overridden here, with DFFHQx4, which has no scan twin.
# The kit's delay cells (HB*xp67) stay barred until hold repair, since setup repair would string them as buffers.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
export DONT_USE_CELLS

# SYNTHESIS
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
export SDC_FILE = constraints/rideau_sched_func.sdc
export SYNTH_BLACKBOXES = sched_part
export SYNTH_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*
# Registers that share an enable get a clock gate, so that the top's tables and pipeline stages hold still while
# the design idles. The whole design's idle share was 17.9% with every top register on the free clock.
export SYNTH_CLOCK_GATE = ICGx2_ASAP7_75t_R
export SYNTH_EFFORT = high
export SYNTH_LEAK_PRICE = 0.3
export ADDER_MAP_FILE =
export SCAN_EN_FREE = 1

# FLOORPLAN
# Two partition copies and the spine across, four pair rows with three channels and the two end caps down.
PARTITION_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(PARTITION_VIEWS)/sched_part.lef 2>/dev/null)
export PARTITION_WIDTH = $(word 1,$(PARTITION_SIZE))
export PARTITION_HEIGHT = $(word 2,$(PARTITION_SIZE))
export SPINE_WIDTH = 30.24
export CHANNEL_HEIGHT = 10.26
export END_CAP_HEIGHT = 30.24
export CORE_MARGIN = 2.16
# The core is rounded up to whole sites (0.054 um) and rows (0.27 um).
CORE_WIDTH = $(shell awk 'BEGIN { w = 2 * $(PARTITION_WIDTH) + $(SPINE_WIDTH); n = int(w / 0.054); if (n * 0.054 < w - 1e-6) n++; printf "%.3f", n * 0.054 }')
CORE_HEIGHT = $(shell awk 'BEGIN { h = 4 * $(PARTITION_HEIGHT) + 3 * $(CHANNEL_HEIGHT) + 2 * $(END_CAP_HEIGHT); n = int(h / 0.27); if (n * 0.27 < h - 1e-6) n++; printf "%.3f", n * 0.27 }')
export DIE_AREA = 0 0 $(shell awk 'BEGIN { printf "%.3f %.3f", $(CORE_WIDTH) + 2 * $(CORE_MARGIN), $(CORE_HEIGHT) + 2 * $(CORE_MARGIN) }')
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
                   $(shell awk 'BEGIN { printf "%.3f %.3f", $(CORE_WIDTH) + $(CORE_MARGIN), $(CORE_HEIGHT) + $(CORE_MARGIN) }')
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = flow/rideau_sched/floorplan_finish.tcl

# MACRO PLACEMENT
export MACRO_PLACEMENT_TCL = flow/rideau_sched/macro_place.tcl
export POST_MACRO_PLACE_TCL = flow/rideau_sched/pins.tcl
export MACRO_PLACE_HALO = 1 1

# TAPS
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# POWER GRID
export PDN_TCL = flow/rideau_sched/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/rideau_sched/global_place_finish.tcl
export SCAN_FIRST_CHAIN = 8
export SCAN_CHAINS = 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export INPUT_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_INPUT_BUFFER = HB2xp67_ASAP7_75t_L

# CLOCK TREE
# One tree a clock from the slow corner's LVT buffers. The partitions are sinks, and the tree is balanced to the
# insertion delay of their own trees, which their views give. Repair follows the constraints read again.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -no_gate_clones -max_skew 30 -max_slew 60 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export PRE_CTS_TCL = flow/rideau_sched/clock_tree_prepare.tcl
export POST_CTS_TCL = flow/rideau_sched/clock_tree_finish.tcl
export CLOCK_TREE_SDC = constraints/rideau_sched_func.sdc
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
                    HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export SETUP_SLACK_MARGIN = 0
# Flat timing read top inputs 1 to 2 ps short of hold at FF, where the top alone had 9 to 10 ps, because the
# flat session counts port delays from the clock's mean arrival over both levels. Repair keeps 25 ps.
export HOLD_SLACK_MARGIN = 25

# GLOBAL ROUTE
# The router's own repair settings for the top stand in their hook, ahead of global routing, which the top's own
# hook reads first. That hook then spaces the long nets of the paths that neighbours switching against them would
# make miss setup.
export PRE_GLOBAL_ROUTE_TCL = flow/rideau_sched/global_route_prepare.tcl
# The stock repair after global routing bars the delay cells for hold as well, so the flow's own repair runs instead,
# from the top's hook after a setup repair with the wires at their worst-case coupling.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/rideau_sched/global_route_finish.tcl

# VIEWS
# The typical corner serves only the views that the chip team times the top by.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/sched_part_typical.lib

# FINISH
export PRE_FINAL_REPORT_TCL = flow/rideau_sched/final_report_prepare.tcl
