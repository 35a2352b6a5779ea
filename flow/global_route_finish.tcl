set block [ord::get_db_block]

# TIMING ON THE ROUTES
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts "global route, before repair, $corner: setup wns [format %.1f [sta::worst_slack -max -scene $corner]] ps,\
    hold wns [format %.1f [sta::worst_slack -min -scene $corner]] ps"
}

# REPAIR
# Setup first with the delay cells barred, then hold with them free, as after the tree. Cells that move are routed again.
repair_design_helper
repair_timing_helper -setup
set before [llength [$block getInsts]]
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

puts "global route: hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
foreach corner $::env(CORNERS) {
  puts "global route, after repair, $corner: setup wns [format %.1f [sta::worst_slack -max -scene $corner]] ps,\
    tns [format %.1f [sta::total_negative_slack -max -scene $corner]] ps, hold wns [format %.1f [sta::worst_slack -min -scene $corner]] ps"
}
