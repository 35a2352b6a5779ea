# CLOCK WIRES
# Clock nets are estimated as M5 wires, where the tree is routed, rather than at the platform's signal average.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well apart from their flops.
# Their clock pins leave the clock net here and go onto the register tree's leaf nets once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] && [sta::is_clock $pin]} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
if {![llength $::sram_clock_pins]} { error "clock tree: no SRAM clock pin found" }
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
