# SCAN FLOPS
# The kit's scan flop SDFH has only QN, as DFFHQN has, so each DFFHQN becomes the SDFH of its size with SE on scan_en.
# Flops with an asynchronous reset (the reset synchronizers) have no scan twin and stay out of the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]

  # The instance is made anew under its own name, since the two masters have different pins.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"
