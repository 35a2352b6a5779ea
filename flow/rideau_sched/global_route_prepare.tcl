source tools/top_router.tcl

# CROSSTALK
# A neighbour that switches against a net doubles its coupling, which is 65% of a top signal wire's capacitance
# (run crosstalk-1). So the wires are timed here at 1.65 times their capacitance, and the nets of 20 um or more on
# the paths that then miss setup get twice the width and spacing: each of them carries 2.3 fF of coupling or more,
# about 10 ps at the slow corner behind the BUFx2 that drives most of them.
set scene [sta::cmd_scene]
set resistance [expr {[sta::resistance_sta_ui [est::wire_signal_resistance $scene]] / 1e6}]
set capacitance [expr {[sta::capacitance_sta_ui [est::wire_signal_capacitance $scene]] / 1e6}]
set_propagated_clock [all_clocks]
set_wire_rc -signal -resistance $resistance -capacitance [expr {1.65 * $capacitance}]
estimate_parasitics -placement
set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]

create_ndr -name crosstalk -width *2 -spacing *2
set block [ord::get_db_block]
set spaced {}
foreach path $failing {
  foreach point [$path points] {
    set pin [$point pin]
    if {[get_property $pin direction] ne "output"} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $spaced [$net getName]]} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < 20 * [$block getDbUnitsPerMicron]} continue
    assign_ndr -ndr crosstalk -net [$net getName]
    dict set spaced [$net getName] 1
  }
}
puts "global route: [llength $failing] endpoints miss setup with wires at 1.65 times their capacitance,\
  [dict size $spaced] of their nets spaced"
set_wire_rc -signal -resistance $resistance -capacitance $capacitance
