# PORTS BY INTERFACE
# Classifier and ACM on the north edge, over the ingress end cap; gateways on the south edge, over the egress end cap.
# APB, strobe, clock and resets enter on the west edge through the middle channel, toward the mid-height spine;
# scan inputs through the north channel and scan outputs through the south channel.
set north {cls_valid cls_data cls_ready cls_hold acm_valid acm_beam acm_modcod}
set south {gw0_valid gw0_data gw0_credit gw1_valid gw1_data gw1_credit gw2_valid gw2_data gw2_credit gw3_valid gw3_data gw3_credit}
set west_middle {clk rst_n scan_en sf_strobe pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr}
set west_north {scan_in}
set west_south {scan_out}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc bits {names} {
  set pins {}
  foreach name $names {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
        lappend found [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
      }
    }
    if {![llength $found]} { error "port $name is missing" }
    foreach bit [lsort -integer -decreasing -index 0 $found] { lappend pins [lindex $bit 1] }
  }
  return $pins
}

# Pins spread evenly from first to last (microns along the edge), alternating between the layers given.
proc spread {pins edge first last layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {($last - $first) / double(max(1, [llength $pins] - 1))}]
  set slot 0
  foreach pin $pins {
    set along [expr {$first + $slot * $step}]
    set layer [lindex $layers [expr {$slot % [llength $layers]}]]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      west { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr slot
  }
}

# NORTH AND SOUTH EDGES
set margin 5.0
set die_left [expr {[$die xMin] / double($dbu) + $margin}]
set die_right [expr {[$die xMax] / double($dbu) - $margin}]
spread [bits $north] north $die_left $die_right {M5}
spread [bits $south] south $die_left $die_right {M5}

# WEST EDGE CHANNELS
# The channels lie between the west copies of the pair rows, found by query.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sched_part" && [$inst getOrient] eq "R0"} {
    lappend rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set rows [lsort -integer -decreasing -index 0 $rows]
if {[llength $rows] != 4} { error "expected 4 pair rows, found [llength $rows]" }
proc channel {upper lower} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bottom [expr {[lindex $lower 1] / double($dbu) + 1.5}]
  set top [expr {[lindex $upper 0] / double($dbu) - 1.5}]
  return [list $bottom $top]
}
lassign [channel [lindex $rows 0] [lindex $rows 1]] bottom top
spread [bits $west_north] west $top $bottom {M4 M6}
lassign [channel [lindex $rows 1] [lindex $rows 2]] bottom top
spread [bits $west_middle] west $top $bottom {M4 M6}
lassign [channel [lindex $rows 2] [lindex $rows 3]] bottom top
spread [bits $west_south] west $top $bottom {M4 M6}

set placed [llength [concat [bits $north] [bits $south] [bits $west_middle] [bits $west_north] [bits $west_south]]]
if {$placed != [llength [$block getBTerms]]} { error "[llength [$block getBTerms]] ports, but $placed placed" }
puts "pins: $placed ports on the north, south and west edges"
