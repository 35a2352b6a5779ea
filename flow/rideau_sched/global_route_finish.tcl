# CROSSTALK
# On the failing paths of crosstalk-2 the doubled couplings cost most on wires of 15 to 43 fF and 40 to 115 um
# behind x1 to x3 drivers. So setup is repaired first on the global routes with every layer's capacitance at 1.65
# times the platform's, and the flow's own repair follows at the platform's RC.
# Only the cells of failing paths change: sizing the whole design (crosstalk-3a) also upsized the APB input
# registers, whose longer hold time took their hold at FF below 13 ps.
set layer_rc {}
set file [open $::env(SET_RC_TCL)]
foreach line [split [read $file] \n] {
  if {[regexp {^set_layer_rc -layer (M\d+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    dict set layer_rc $layer [list $resistance $capacitance]
  }
}
close $file
dict for {layer rc} $layer_rc {
  set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [expr {1.65 * [lindex $rc 1]}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set before [llength [[ord::get_db_block] getInsts]]
puts "global route, wires at 1.65 times, before repair: setup wns [format %.1f [sta::worst_slack -max -scene slow]] ps,\
  tns [format %.1f [sta::total_negative_slack -max -scene slow]] ps"
repair_timing -setup -setup_margin 0 -repair_tns 100 -few_cells -verbose
puts "global route, wires at 1.65 times, after repair: setup wns [format %.1f [sta::worst_slack -max -scene slow]] ps,\
  tns [format %.1f [sta::total_negative_slack -max -scene slow]] ps, [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added"
dict for {layer rc} $layer_rc {
  set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
}

source flow/global_route_finish.tcl
