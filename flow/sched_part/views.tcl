# ONE CORNER A SESSION
# With several corners loaded, every view would get the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty $library }
read_db $::env(VIEW_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# VIEWS
# The model's clock arcs start at the clock port, so the top's own latency comes on top of them.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sched_part_$corner $::env(VIEW_DIR)/sched_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/sched_part.lef
}
