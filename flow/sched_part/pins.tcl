# PORT ORDER
# All ports go on the east edge, which faces the spine, from north to south in the order of the data flow:
# enqueue from the ingress end cap, then power, configuration, clock, reset and scan at mid-height, then grant and dequeue toward the egress end cap.
set port_order {
  enq_valid enq_beam enq_class enq_data enq_credit hold_beam
  wake awake
  cfg_valid cfg_addr cfg_data cfg_commit
  clk rst_n scan_en scan_in scan_out
  grant_valid grant_gw ready_gw
  deq_valid deq_gw deq_beam deq_class deq_seq deq_data
}

set block [ord::get_db_block]
set pins {}
foreach name $port_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
    }
  }
  if {![llength $bits]} { error "port $name is missing" }
  foreach bit [lsort -integer -decreasing -index 0 $bits] { lappend pins [lindex $bit 1] }
}
if {[llength $pins] != [llength [$block getBTerms]]} {
  error "[llength [$block getBTerms]] ports, but [llength $pins] in the order"
}

# PLACES
# Evenly spread over the edge, each on an M4 track, 2 um clear of the corners.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m4_offset [expr {round(0.012 * $dbu)}]
set m4_pitch [expr {round(0.048 * $dbu)}]
set corner_gap [expr {round(2.0 * $dbu)}]
set top [expr {[$die yMax] - $corner_gap}]
set step [expr {([$die dy] - 2 * $corner_gap) / double([llength $pins] - 1)}]
set east [expr {[$die xMax] / double($dbu)}]
set slot 0
foreach pin $pins {
  set y [expr {round($top - $slot * $step)}]
  set y [expr {$m4_offset + (($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
  place_pin -pin_name $pin -layer M4 -location [list $east [expr {$y / double($dbu)}]] -force_to_die_boundary
  incr slot
}

# PORT REGISTERS
# The flops at the pins, found through at most one buffer or inverter, are held to a strip along the east edge.
proc port_flop {net direction} {
  for {set depth 0} {$depth < 2} {incr depth} {
    set found {}
    foreach iterm [$net getITerms] {
      if {$direction eq "in" && ![$iterm isInputSignal]} continue
      if {$direction eq "out" && ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match DFF* $master]} { return $inst }
      if {[regexp {^(INV|BUF)x} $master]} {
        lappend found [[$inst findITerm [expr {$direction eq "in" ? "Y" : "A"}]] getNet]
      }
    }
    if {[llength $found] != 1 || [lindex $found 0] eq "NULL"} { return "" }
    set net [lindex $found 0]
  }
  return ""
}

set strip_width [expr {round(5.0 * $dbu)}]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block port_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - $strip_width}] [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region port_registers]
set port_flops 0
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [$bterm getName] in {clk scan_en}} continue
  set flop [port_flop [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]]
  if {$flop ne "" && [$flop getGroup] eq "NULL"} {
    $group addInst $flop
    incr port_flops
  }
}
puts "pins: [llength $pins] ports on the east edge, $port_flops port registers in the east strip"
