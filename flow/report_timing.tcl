# DESIGN AT ONE STAGE
# Both corners, the level's own constraints, wires estimated from the placement or the global routes, or extracted.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
# The functional mode, as sign-off holds it, with scan_en at 0. Behind a tree, port delays count from its mean latency.
unset -nocomplain ::env(SCAN_EN_FREE)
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

# SUMMARY
foreach corner $::env(CORNERS) {
  puts "corner $corner: setup wns [format %.1f [sta::worst_slack -max -scene $corner]] ps, tns [format %.1f [sta::total_negative_slack -max -scene $corner]] ps, hold wns [format %.1f [sta::worst_slack -min -scene $corner]] ps"
}

# WORST PATHS
# One path for each of the worst endpoints, with its start, end and number of cell stages.
set paths [find_timing_paths -path_delay max -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set stages [expr {[llength [$path points]] / 2 - 1}]
  puts [format "%8.1f ps  %3d stages  %s -> %s" [sta::time_sta_ui [$path slack]] $stages \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# MACRO INPUTS
# Worst hold slack at the inputs of the SRAMs or hardened blocks, at each corner.
set macro_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_inputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] }
}
if {[llength $macro_inputs]} {
  foreach corner $::env(CORNERS) {
    set worst [find_timing_paths -path_delay min -to $macro_inputs -scene $corner -sort_by_slack -group_path_count 1]
    if {[llength $worst]} {
      puts [format "corner %s: hold at the macro inputs %.1f ps, %s" $corner [sta::time_sta_ui [[lindex $worst 0] slack]] [get_full_name [[lindex $worst 0] endpoint]]]
    }
  }
}

# HOLD CELLS
# Cells that hold repair put in (named hold*) or turned into delay cells, in all and in front of the macro inputs.
proc hold_cell {inst} {
  expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { return [$pin getInst] } }
  return ""
}
set block [ord::get_db_block]
set hold_cells 0
foreach inst [$block getInsts] { if {[hold_cell $inst]} { incr hold_cells } }
set at_srams 0
set deepest 0
set sram_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} continue
    incr sram_inputs
    set depth 0
    set source [driver_of $iterm]
    while {$source ne "" && [hold_cell $source]} {
      incr depth
      set input ""
      foreach pin [$source getITerms] { if {[$pin isInputSignal]} { set input $pin; break } }
      if {$input eq ""} break
      set source [driver_of $input]
    }
    incr at_srams $depth
    set deepest [expr {max($deepest, $depth)}]
  }
}
puts "hold cells: $hold_cells in all, $at_srams in front of $sram_inputs macro inputs, at most $deepest on one input"
