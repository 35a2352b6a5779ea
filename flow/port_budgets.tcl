# ROUTED DESIGN IN ONE MODE
# The port delays of the mode's constraints on the routed design, behind its clock tree and with extracted wires,
# so that they count from the same mean clock arrival as in sign-off.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BUDGET_ODB)
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1

# The first budgets stand in the plan, not in the constraints, so the same constraints are read with the shares
# held at their first values: each write of a share puts the first value back.
set held {}
if {[info exists ::env(BUDGET_SHARES)]} {
  foreach {name value} $::env(BUDGET_SHARES) {
    dict set held $name $value
    trace add variable ::$name write [list apply {{value name args} { set ::$name $value }} $value]
  }
}
read_sdc $::env(BUDGET_SDC)
dict for {name value} $held {
  if {![info exists ::$name] || [set ::$name] != $value} { error "the constraints set no $name" }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# DELAYS AS THE TIMING TOOL HOLDS THEM
# The constraints come back from write_sdc, one port a line, into the log folder; a line of it that can't be read
# stops the report.
set written $::env(LOG_DIR)/[file tail [file rootname $::env(BUDGET_REPORT)]].sdc
write_sdc -no_timestamp -digits 2 $written
set budgets {}
set handle [open $written]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\]( -clock_fall)?( -rise| -fall)? -(min|max) -add_delay( -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$} \
      $line -> direction delay clock fall edge bound -> reference port]} {
    error "unread line of write_sdc: $line"
  }
  set edge [string trim "[string trim $fall] [string trim $edge]"]
  dict set budgets $port clock "$clock[expr {$edge ne "" ? " $edge" : ""}]"
  dict set budgets $port reference [expr {$reference eq "" ? "clock port" : $reference}]
  dict lappend budgets $port $bound $delay
}
close $handle

# REPORT
# One line a port, with the least and greatest delay that each bound has on any edge.
set report [open $::env(BUDGET_REPORT) w]
puts $report "Port budgets of [current_design], constraints $::env(BUDGET_SDC), routed database [file tail $::env(BUDGET_ODB)]"
if {[dict size $held]} {
  puts $report "Shares held at their first values: [join [lmap {name value} $held { string cat "$name $value" }] {, }]"
} else {
  foreach name {input_arrival_share output_leave_share} {
    if {[info exists ::$name]} { puts $report "$name [set ::$name]" }
  }
}
puts $report "Delays in ps, counted from the clock's arrival at the reference pin (the register nearest the mean arrival)."
puts $report ""
puts $report [format "%-18s %-9s %-10s %10s %10s  %s" port direction clock max min reference]
set unbudgeted 0
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set direction [get_property [get_ports $port] direction]
  if {$direction ni {input output bidirect}} continue
  if {![dict exists $budgets $port]} {
    puts $report [format "%-18s %-9s %-10s %10s %10s" $port $direction - - -]
    incr unbudgeted
    continue
  }
  set row [dict get $budgets $port]
  set bounds {}
  foreach bound {max min} {
    if {![dict exists $row $bound]} {
      lappend bounds -
    } else {
      set values [lsort -real -unique [dict get $row $bound]]
      lappend bounds [expr {[llength $values] == 1 ? [lindex $values 0] : "[lindex $values 0]..[lindex $values end]"}]
    }
  }
  puts $report [format "%-18s %-9s %-10s %10s %10s  %s" $port $direction [dict get $row clock] {*}$bounds [dict get $row reference]]
}
puts $report ""
puts $report "[dict size $budgets] ports with a budget, $unbudgeted signal ports without (clocks, and ports bounded only by set_max_delay)"
close $report
puts "port budgets: [dict size $budgets] ports, written to $::env(BUDGET_REPORT)"
