source flow/scan_swap.tcl

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of each clock gate that it puts in low. Shift mode needs every gate open, so
# the test enables go on scan_en, which the scan flops' SE pins share.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set tied [$test_enable getNet]
  if {$tied ne "NULL"} {
    set driver ""
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
    }
    if {$driver eq "" || ![string match TIELO* [$driver getName]]} {
      error "floorplan: test enable of [$inst getName] is driven by [expr {$driver eq "" ? "no cell" : [$driver getName]}]"
    }
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr gates
}

# Tie cells left without a load go.
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}
puts "floorplan: $gates clock gate test enables on scan_en"
