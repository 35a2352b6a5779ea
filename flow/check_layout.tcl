read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc check {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc box {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# PLACEMENT
# Legal placement of every cell, macros included: rows, sites, overlaps and the core.
set placement_error [catch {with_output_to_variable placement_messages { check_placement -verbose }} message]
if {$placement_error} { append placement_messages $message }
check placement [expr {!$placement_error}] [join [lrange [split [string trim $placement_messages] "\n"] 0 3] " | "]

# MACROS
# Each macro is fixed, inside the core and on a row, overlaps no other macro, and has one of the orientations
# that the floorplan gives it (its pins facing the logic).
set core [$block getCoreArea]
set rows [$block getRows]
set row_bottoms [lsort -unique -integer [lmap row $rows { [$row getBBox] yMin }]]
set orientations $::env(CHECK_MACRO_ORIENTATIONS)
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check macros_found [expr {[llength $macros] > 0}] "[llength $macros] macros"
set faults {}
foreach inst $macros {
  set name [$inst getName]
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  if {![$inst isFixed]} { lappend faults "$name [$inst getPlacementStatus]" }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} { lappend faults "$name outside the core" }
  if {[lsearch -exact -integer $row_bottoms $y0] < 0 && $y0 != [$core yMin]} { lappend faults "$name off the rows" }
  if {[$inst getOrient] ni $orientations} { lappend faults "$name [$inst getOrient]" }
  foreach other $macros {
    if {$other ne $inst && [string compare $name [$other getName]] < 0 && [overlaps [box [$inst getBBox]] [box [$other getBBox]]]} {
      lappend faults "$name over [$other getName]"
    }
  }
}
check macros_legal [expr {![llength $faults]}] "[llength $faults] faults, orientations allowed $orientations [lrange $faults 0 3]"

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS, and each of the two nets is one connected grid.
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
check supply_pins [expr {![llength $open_supplies]}] "[llength $open_supplies] supply pins off VDD and VSS [lrange $open_supplies 0 3]"
foreach net {VDD VSS} {
  set grid_error [catch {with_output_to_variable grid_messages { set connected [check_power_grid -net $net] }} message]
  if {$grid_error} { set grid_messages $message; set connected 0 }
  check grid_$net [expr {!$grid_error && $connected == 1}] [string trim $grid_messages]
}

if {$failures} {
  puts "layout check: $failures failed"
  exit 1
}
puts "layout check: all passed"
