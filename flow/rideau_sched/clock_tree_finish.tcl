set block [ord::get_db_block]

# PORT BUDGETS AGAINST THE TREE
# The constraints are read again with the tree built, so that port delays count from the registers' mean latency.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
foreach corner $::env(CORNERS) {
  puts "clock tree, before repair, $corner: setup wns [format %.1f [sta::worst_slack -max -scene $corner]] ps,\
    hold wns [format %.1f [sta::worst_slack -min -scene $corner]] ps"
}

# SETUP REPAIR
repair_timing_helper -setup

# HOLD REPAIR
# The kit's delay cells are barred everywhere else, since setup repair strings them as buffers; hold repair may use them.
set before [llength [$block getInsts]]
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "clock tree: hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
foreach corner $::env(CORNERS) {
  puts "clock tree, after repair, $corner: setup wns [format %.1f [sta::worst_slack -max -scene $corner]] ps,\
    tns [format %.1f [sta::total_negative_slack -max -scene $corner]] ps, hold wns [format %.1f [sta::worst_slack -min -scene $corner]] ps"
}
