# ONE CORNER A SESSION
# With several corners loaded, every view would get the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty $library }
read_db $::env(VIEW_ODB)
# Behind the tree the clock is propagated, so that the model carries the partition's insertion delay, which the
# top's tree is balanced to.
set ::clock_tree_built [expr {[info exists ::env(REPORT_CLOCK_TREE)] && $::env(REPORT_CLOCK_TREE)}]
read_sdc $::env(SDC_FILE)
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
# The model's clock arcs start at the clock port, so the top's own latency comes on top of them.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sched_part_$corner $::env(VIEW_DIR)/sched_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/sched_part.lef
}
