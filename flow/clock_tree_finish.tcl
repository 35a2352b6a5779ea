set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# LEAF NETS OF THE REGISTER TREE
# From each net that fed the SRAMs, through the tree's buffers and inverters, to the nets that clock flops.
set leaves {}
set visited {}
set pending [lsort -unique [lmap entry $::sram_clock_pins { lindex $entry 2 }]]
while {[llength $pending]} {
  set pending [lassign $pending name]
  if {[dict exists $visited $name]} continue
  dict set visited $name 1
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "clock tree: net $name is gone" }
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [[$output getNet] getName] }
      }
    } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
      incr registers
    }
  }
  if {$registers} { lappend leaves $net }
}
if {![llength $leaves]} { error "clock tree: no leaf net found below [lindex $::sram_clock_pins 0 2]" }

# SRAMS BESIDE THE NEAREST LEAVES
# Each SRAM clock pin gets a buffer of its own, fed from the same net as the leaf buffer nearest to it, so it
# has the latency of the flops around it. Hung on the leaf net itself, an SRAM's 25 fF took that leaf's slew
# to 84 ps at the typical corner, against a limit of 60.
set sram_clock_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
if {$sram_clock_buffer eq "NULL"} { error "clock tree: no cell $::env(SRAM_CLOCK_BUFFER)" }
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name -
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [centre [$iterm getBBox]] x y
  set best ""
  foreach net $leaves {
    lassign [centre [[[driver $net] getInst] getBBox]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  set leaf_buffer [[driver [lindex $best 1]] getInst]
  set feed ""
  foreach pin [$leaf_buffer getITerms] { if {[$pin isInputSignal]} { set feed [$pin getNet] } }
  if {$feed eq "" || $feed eq "NULL"} { error "clock tree: leaf buffer [$leaf_buffer getName] has no input net" }

  set name [string map {\\ {} [ _ ] {} . _} $inst_name]_${pin_name}
  set buffer [odb::dbInst_create $block $sram_clock_buffer ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s/%s on its own buffer, fed beside %s, %.1f um from it" $inst_name $pin_name \
    [$leaf_buffer getName] [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement

# PORT BUDGETS AGAINST THE TREE
# The constraints are read again with the tree built, so that port delays count from the registers' mean latency.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
foreach corner $::env(CORNERS) {
  puts "clock tree, before repair, $corner: setup wns [format %.1f [sta::worst_slack -max -scene $corner]] ps,\
    hold wns [format %.1f [sta::worst_slack -min -scene $corner]] ps"
}

# SETUP REPAIR
repair_timing_helper -setup

# HOLD REPAIR
# The kit's delay cells are barred everywhere else, since setup repair strings them as buffers; hold repair may use them.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# HOLD CELLS
# Counted in all, and on the way into each SRAM input: cells that hold repair put between a pin and its old driver.
set added 0
foreach inst [$block getInsts] { if {![dict exists $before [$inst getName]]} { incr added } }
set at_srams 0
set deepest 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set depth 0
    set source [driver [$iterm getNet]]
    while {$source ne "" && ![dict exists $before [[$source getInst] getName]]} {
      incr depth
      set input ""
      foreach pin [[$source getInst] getITerms] { if {[$pin isInputSignal]} { set input $pin; break } }
      if {$input eq "" || [$input getNet] eq "NULL"} break
      set source [driver [$input getNet]]
    }
    incr at_srams $depth
    set deepest [expr {max($deepest, $depth)}]
  }
}
puts "clock tree: hold repair added $added cells, $at_srams of them in front of SRAM inputs (at most $deepest on one input)"
foreach corner $::env(CORNERS) {
  puts "clock tree, after repair, $corner: setup wns [format %.1f [sta::worst_slack -max -scene $corner]] ps,\
    tns [format %.1f [sta::total_negative_slack -max -scene $corner]] ps, hold wns [format %.1f [sta::worst_slack -min -scene $corner]] ps"
}
