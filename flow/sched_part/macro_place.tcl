# SRAMS BY QUERY
set block [ord::get_db_block]
set banks {}
set regfiles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks [$inst getName] }
    fakeregfile_64x64 { lappend regfiles [$inst getName] }
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4 || [llength $regfiles] != 1} {
  error "expected 4 banks and 1 queue-state regfile, found [llength $banks] and [llength $regfiles]"
}

# GRID
# Lower edges go on a row boundary that is also a multiple of the M4 pitch, so that the SRAM pins lie on M4 tracks.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.270 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set m4_pitch [expr {round(0.048 * $dbu)}]

proc on_pin_grid {y} {
  global core row_height m4_pitch dbu
  set row [expr {round(($y * $dbu - [$core yMin]) / double($row_height))}]
  while {([$core yMin] + $row * $row_height) % $m4_pitch != 0} { incr row }
  return [expr {([$core yMin] + $row * $row_height) / double($dbu)}]
}

proc on_site {x} {
  global core site_width dbu
  set site [expr {round(($x * $dbu - [$core xMin]) / double($site_width))}]
  return [expr {([$core xMin] + $site * $site_width) / double($dbu)}]
}

set core_left [expr {[$core xMin] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# BANKS
# Two columns against the west edge, with their pins (all on one edge, in M4) turned east by MY.
# The 5 um channel between the columns gives the west column's pins room for access and hold buffers.
set bank_width 16.720
set bank_height 42.000
set channel 5.0
set lower_y [on_pin_grid [expr {$core_middle - $bank_height}]]
set upper_y [on_pin_grid [expr {$lower_y + $bank_height}]]
set west_x [on_site $core_left]
set east_x [on_site [expr {$west_x + $bank_width + $channel}]]

place_macro -macro_name [lindex $banks 0] -location [list $west_x $upper_y] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list $west_x $lower_y] -orientation MY
place_macro -macro_name [lindex $banks 2] -location [list $east_x $upper_y] -orientation MY
place_macro -macro_name [lindex $banks 3] -location [list $east_x $lower_y] -orientation MY

# QUEUE-STATE REGFILE
# Between the banks and the logic, centred on the bank group, its pins also turned east.
set regfile_height 28.000
set regfile_x [on_site [expr {$east_x + $bank_width + $channel}]]
set regfile_y [on_pin_grid [expr {$upper_y - $regfile_height / 2.0}]]
place_macro -macro_name [lindex $regfiles 0] -location [list $regfile_x $regfile_y] -orientation MY
