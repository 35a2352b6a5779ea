read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# STANDARD CELLS BY THRESHOLD VOLTAGE
# Fill, decap and tap cells carry no logic and are left out. Hardened blocks are counted by name.
set counts {L 0 R 0 SL 0}
set blocks {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr blocks [$master getName]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown [$master getName]
  }
}

set report [open $::env(CHECK_REPORT) w]
puts $report "cell_mix design [$block getName] database [file tail $::env(CHECK_ODB)]"
puts $report "cells lvt [dict get $counts L] rvt [dict get $counts R] slvt [dict get $counts SL] unknown [llength $unknown] [lsort -unique $unknown]"
dict for {name count} $blocks { puts $report "block $name $count" }
puts $report "end"
close $report
