# ONE CORNER A SESSION
# With several corners loaded, every view would get the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty $library }
read_db $::env(VIEW_ODB)
set ::clock_tree_built [expr {[info exists ::env(REPORT_CLOCK_TREE)] && $::env(REPORT_CLOCK_TREE)}]

# The top's constraints give every input and clock a driver, and unlike the partition's they have no switch for
# the views, so set_driving_cell is set aside while they are read: the timing model would count the clock's
# driver into every arc.
rename set_driving_cell set_driving_cell_aside
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_aside set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
set parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "placement"}]
if {$parasitics eq "extraction"} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -$parasitics
}

# VIEWS
# The model's clock arcs start at the clock ports, so the chip's own latency comes on top of them.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rideau_sched_$corner $::env(VIEW_DIR)/rideau_sched_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rideau_sched.lef
}
