# NETS OF THE LONGEST RUNS
# Driver and worst slack through each net: setup at the slow corner, hold at the fast one, with the extracted
# parasitics as sign-off reads them, and again with the couplings doubled for setup and taken out for hold.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CROSSTALK_ODB)

set names {}
set file [open $::env(CROSSTALK_NETS)]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} { lappend names [string trim $line] }
}
close $file
if {![llength $names]} { error "no nets in $::env(CROSSTALK_NETS)" }

# Factors on the couplings of the data nets at the slow and the fast corner. The clock nets keep their couplings
# as extracted unless "clocks" is given, since their own crosstalk is a matter of the tree.
proc read_parasitics {setup_factor hold_factor {nets data}} {
  set files [list slow $::env(CROSSTALK_SPEF_SLOW) $setup_factor fast $::env(CROSSTALK_SPEF_FAST) $hold_factor]
  if {$nets eq "data"} { lappend files slow $::env(CROSSTALK_CLOCK_SPEF) 1 fast $::env(CROSSTALK_CLOCK_SPEF) 1 }
  foreach {corner file factor} $files {
    sta::redirect_string_begin
    set failed [catch { read_spef -corner $corner -coupling_reduction_factor $factor $file } message]
    set text [sta::redirect_string_end]
    if {$failed || [regexp -line {^(Warning|Error).*$} $text message]} { error "SPEF $file: $message" }
  }
}

# The port delays count from the clock's mean arrival at the registers, so the constraints follow the parasitics.
read_parasitics 1 1
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc driver {name} {
  set net [get_nets -quiet $name]
  if {$net eq ""} { error "no net $name" }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return [list $pin [get_property [get_cells -of_objects $pin] ref_name]]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} { return [list $port port] }
  }
  error "net $name has no driver"
}

proc worst {pin delay corner} {
  set paths [find_timing_paths -through $pin -path_delay $delay -scene $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "" }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

# As extracted, then with the data nets' couplings doubled at the slow corner (neighbours switching against the
# net) and taken out at the fast one (neighbours switching with it), then with the clock nets' as well
set slacks {}
set summary {}
foreach {setup_factor hold_factor nets} {1 1 data 2 0 data 2 0 clocks} {
  read_parasitics $setup_factor $hold_factor $nets
  set label "couplings x$setup_factor/x$hold_factor[expr {$nets eq "clocks" ? " with the clock nets" : ""}]"
  set failing [llength [find_timing_paths -path_delay max -scene slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  lappend summary [format "%s: setup at slow wns %.1f ps, tns %.1f ps, %d endpoints below 0; hold at fast wns %.1f ps" \
    $label [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] $failing [sta::worst_slack -min -scene fast]]
  foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "%s: %8.1f ps  %s -> %s" $label [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
  if {$nets eq "clocks"} continue
  foreach name $names {
    lassign [driver $name] pin cell
    dict lappend slacks $name [worst $pin max slow] [worst $pin min fast]
  }
}

set report [open $::env(CROSSTALK_TIMING) w]
foreach line $summary { puts $report "# $line" }
puts $report "net\tdriver\tdriver_cell\tsetup_slow_ps\thold_fast_ps\tsetup_slow_x2_ps\thold_fast_x0_ps"
foreach name $names {
  lassign [driver $name] pin cell
  lassign [dict get $slacks $name] setup hold setup_doubled hold_free
  puts $report [join [list $name [get_full_name $pin] $cell $setup $hold $setup_doubled $hold_free] \t]
}
close $report
foreach line $summary { puts "crosstalk timing: $line" }
