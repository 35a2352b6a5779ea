# CLOCK WIRES
# Clock nets are estimated as M5 wires, where the tree is routed, rather than at the platform's signal average.
set_wire_rc -clock -layer M5

# PARTITION CLOCK PINS
# The partitions stay on the clock net as sinks. Their views give the delay of their own trees, which the tree
# builder balances against, so that their registers are clocked with the top's.
set clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sched_part"} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[sta::is_clock $pin]} { lappend clock_pins [get_full_name $pin] }
  }
}
if {[llength $clock_pins] != 8} {
  error "clock tree: expected 8 partition clock pins, found [llength $clock_pins]"
}
puts "clock tree: [llength $clock_pins] partition clock pins, balanced by their views"
