# DESIGN
export DESIGN_NAME = sched_part
export DESIGN_NICKNAME = sched_part
export PLATFORM = asap7

# LIBRARIES
# LVT comes first, so it gives the flops and clock buffers. SLVT is capped at a quarter of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The platform sets DONT_USE_CELLS after this file, so it is overridden here, with DFFHQx4, which has no scan twin.
# The kit's delay cells (HB*xp67) stay barred until hold repair, since setup repair would string them as buffers.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
export DONT_USE_CELLS

# SYNTHESIS
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
export SDC_FILE = constraints/sched_part_func.sdc
export SYNTH_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export SYNTH_EFFORT = high
export SYNTH_LEAK_PRICE = 0.3
export ADDER_MAP_FILE =
export SCAN_EN_FREE = 1

# FLOORPLAN
# The outline was set from the synthesis with seven classes: 6,768 um2 of cells and macros at 52% in a 1.5:1 core,
# 1,717 sites by 520 rows, with a 1.08 um margin all round. The top places the copies by this outline.
export DIE_AREA = 0 0 94.878 142.56
export CORE_AREA = 1.08 1.08 93.798 141.48
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export IO_CONSTRAINTS = flow/sched_part/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl

# MACRO PLACEMENT
export MACRO_PLACEMENT_TCL = flow/sched_part/macro_place.tcl
export MACRO_PLACE_HALO = 1 1

# TAPS
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# POWER GRID
export PDN_TCL = flow/sched_part/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# CLOCK TREE
# One tree from the slow corner's LVT buffers below the root clock gate, which is not copied. The SRAM clock pins
# are taken off before the tree and hung on its leaves after it, and repair follows the constraints read again.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -no_gate_clones -max_skew 30 -max_slew 60 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export PRE_CTS_TCL = flow/clock_tree_prepare.tcl
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export POST_CTS_TCL = flow/clock_tree_finish.tcl
export CLOCK_TREE_SDC = constraints/sched_part_func.sdc
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
                    HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export SETUP_SLACK_MARGIN = 0
# Hold inside the partition reads a few picoseconds worse in flat timing than alone, so repair keeps 15 ps in hand.
export HOLD_SLACK_MARGIN = 15

# GLOBAL ROUTE
# The stock repair after global routing bars the delay cells for hold as well, so the flow's own repair runs instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = flow/sched_part/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route_finish.tcl
