read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { return [expr {$value / double($::dbu)}] }

proc check {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }

# OUTLINE AND UTILIZATION
# A 1.5:1 rectangle with its long edge vertical, started at 52% and placed at no more than 65%.
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {[$die dy] / double([$die dx])}]
check outline [expr {abs($aspect - 1.5) <= 0.03}] [format "%.1f x %.1f um, height/width %.3f" [um [$die dx]] [um [$die dy]] $aspect]

set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]

# The starting utilization is that of the synthesized netlist, whose cells are counted from its text.
set netlist [open $::env(CHECK_NETLIST)]
set synthesized 0.0
foreach {- name} [regexp -all -inline -line {^\s*(\w+)\s+\S+\s*\($} [read $netlist]] {
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL"} { set synthesized [expr {$synthesized + [$master getWidth] * double([$master getHeight])}] }
}
close $netlist
set start [expr {100.0 * $synthesized / ([$core dx] * double([$core dy]))}]
check start_utilization [expr {abs($start - 52.0) <= 1.0}] [format "%.1f%% of the core at synthesis (%.0f um2)" $start [expr {$synthesized / $dbu / $dbu}]]
check utilization [expr {$utilization >= 52.0 && $utilization <= 65.0}] [format "%.1f%% of the core (cells, taps and macros)" $utilization]

# MACROS
# Four banks as a 2 x 2 group on the west edge with a 5 um channel between the columns, the regfile east of them,
# every macro's pins facing east toward the logic, and each lower edge on the M4 pitch.
set banks {}
set regfiles {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks $inst }
    fakeregfile_64x64 { lappend regfiles $inst }
  }
}
check macro_count [expr {[llength $banks] == 4 && [llength $regfiles] == 1 && [llength $macros] == 5}] \
  "[llength $banks] banks, [llength $regfiles] regfile, [llength $macros] macros"

set bank_columns {}
foreach inst $banks { lappend bank_columns [[$inst getBBox] xMin] }
set bank_columns [lsort -unique -integer $bank_columns]
set bank_right 0
foreach inst $banks { set bank_right [expr {max($bank_right, [[$inst getBBox] xMax])}] }
if {[llength $bank_columns] == 2} {
  set west_right 0
  foreach inst $banks {
    if {[[$inst getBBox] xMin] == [lindex $bank_columns 0]} { set west_right [[$inst getBBox] xMax] }
  }
  set channel [um [expr {[lindex $bank_columns 1] - $west_right}]]
  check bank_group [expr {[lindex $bank_columns 0] == [$core xMin] && $channel >= 4.9 && $channel <= 5.5}] \
    [format "west column at the core edge %s, channel %.2f um" [expr {[lindex $bank_columns 0] == [$core xMin] ? "yes" : "no"}] $channel]
} else {
  check bank_group 0 "banks stand in [llength $bank_columns] columns"
}
foreach inst $regfiles {
  check regfile_place [expr {[[$inst getBBox] xMin] > $bank_right}] "[$inst getName] east of the banks"
}

foreach inst $macros {
  set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  set east 0
  set west 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] > $centre} { incr east } else { incr west }
  }
  set on_track [expr {[[$inst getBBox] yMin] % round(0.048 * $dbu) == 0}]
  check macro_pins [expr {$west == 0 && $east > 0 && $on_track && [$inst isFixed]}] \
    "[$inst getName] [$inst getOrient]: $east signal pins east, $west west, lower edge on the M4 pitch [expr {$on_track ? "yes" : "no"}]"
}

set inside 1
set overlapping 0
foreach inst $macros {
  set box [box [$inst getBBox]]
  if {[lindex $box 0] < [$core xMin] || [lindex $box 1] < [$core yMin] || [lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]} { set inside 0 }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box [$other getBBox]]]} { incr overlapping }
  }
}
check macro_legal [expr {$inside && !$overlapping}] "inside the core [expr {$inside ? "yes" : "no"}], [expr {$overlapping / 2}] overlapping pairs"

# KEEP-OUTS
# No row and no cell within the halo of a macro.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu) - 1}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu) - 1}]
set keepouts {}
foreach inst $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
set rows_in 0
foreach row [$block getRows] {
  foreach keepout $keepouts { if {[overlaps [box [$row getBBox]] $keepout]} { incr rows_in } }
}
set cells_in 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  foreach keepout $keepouts { if {[overlaps [box [$inst getBBox]] $keepout]} { incr cells_in } }
}
check macro_halos [expr {$rows_in == 0 && $cells_in == 0}] \
  "halo $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um: $rows_in rows and $cells_in cells inside"

# PINS
# Every port on the east edge in M4, grouped from north to south in the order of the data flow.
set off_edge {}
set group_order {{enq_ hold_beam} {wake awake} {cfg_} {clk rst_n scan_} {grant_ ready_gw} {deq_}}
set group_y [lrepeat [llength $group_order] {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  set boxes [lmap pin $pins { lindex [$pin getBoxes] 0 }]
  if {[llength $boxes] != 1 || [[[lindex $boxes 0] getTechLayer] getName] ne "M4" || [[lindex $boxes 0] xMax] != [$die xMax]} {
    lappend off_edge $name
    continue
  }
  set y [expr {([[lindex $boxes 0] yMin] + [[lindex $boxes 0] yMax]) / 2}]
  for {set group 0} {$group < [llength $group_order]} {incr group} {
    foreach prefix [lindex $group_order $group] {
      if {[string match $prefix* $name]} { lset group_y $group [concat [lindex $group_y $group] $y] }
    }
  }
}
check pin_side [expr {![llength $off_edge]}] "[llength $off_edge] ports off the east edge or not in M4 [lrange $off_edge 0 5]"
set ordered 1
set below [$die yMax]
foreach ys $group_y {
  if {![llength $ys]} { set ordered 0; continue }
  if {[tcl::mathfunc::max {*}$ys] > $below} { set ordered 0 }
  set below [tcl::mathfunc::min {*}$ys]
}
check pin_order $ordered "groups from north to south: [join [lmap group $group_order { lindex $group 0 }] {, }]"

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS.
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
check supplies [expr {![llength $open_supplies]}] "[llength $open_supplies] supply pins off VDD and VSS [lrange $open_supplies 0 3]"

# ROUTING LAYERS
# Signals on M2 to M6 (M1 inside the cells), supply pins and straps no higher than M6.
check routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq "M6" && $::env(MIN_ROUTING_LAYER) in {M1 M2}}] \
  "flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [lsearch -exact $supply_layers [$layer getName]] < 0} { lappend supply_layers [$layer getName] }
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] { lappend supply_pins [[$pin_box getTechLayer] getName] }
  }
}
set supply_pins [lsort -unique $supply_pins]
set high [lsearch -all -inline -regexp $supply_layers {^M([7-9])$}]
check supply_layers [expr {![llength $high] && $supply_pins eq "M6" && "M5" in $supply_layers}] \
  "grid on [lsort $supply_layers], supply pins on $supply_pins"

# SCAN
# Every flop but those with an asynchronous reset is a scan flop, on one of SCAN_CHAINS chains from scan_in[c] to scan_out[c],
# counting c from SCAN_FIRST_CHAIN.
# Loads behind buffers, delay cells and inverters, each with the number of inversions on the way.
proc through_repeaters {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB[0-9]|INV|CKINVDC)x} $master -> kind]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend loads {*}[through_repeaters $out [expr {$inverted ^ [string match *INV* $kind]}]] }
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

# Whether a net reaches the named port, directly or behind buffers (repair can put more than one before it).
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq $name} { return 1 } }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUFx} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [reaches_port $out $name]} { return 1 }
    }
  }
  return 0
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { lappend scan_flops [$inst getName] }
  if {[string match DFFHQ* $master]} { incr plain_flops }
}
check scan_flops [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] "[llength $scan_flops] scan flops, $plain_flops plain DFFHQ flops"

set chain_count $::env(SCAN_CHAINS)
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set seen {}
set lengths {}
set broken {}
for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    set next "NULL"
    foreach load [through_repeaters $net] {
      set iterm [lindex $load 0]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set flop [$iterm getInst]
        dict incr seen [$flop getName]
        incr length
        set next [[$flop findITerm QN] getNet]
      }
    }
    if {$next eq "NULL"} { set ended [reaches_port $net scan_out\[$chain\]] }
    set net $next
  }
  lappend lengths $length
  if {!$ended || $length == 0} { lappend broken $chain }
}
set twice 0
dict for {name visits} $seen { if {$visits > 1} { incr twice } }
set covered [expr {[dict size $seen] == [llength $scan_flops] && $twice == 0}]
check scan_chains [expr {![llength $broken] && $covered}] \
  "$chain_count chains of [join $lengths {, }] flops, [dict size $seen] of [llength $scan_flops] flops once, broken [llength $broken]"

set scan_enable [[$block findBTerm scan_en] getNet]
set se_pins 0
set se_inverted 0
foreach load [through_repeaters $scan_enable] {
  lassign $load iterm inverted
  if {[[$iterm getMTerm] getName] eq "SE"} { if {$inverted} { incr se_inverted } else { incr se_pins } }
}
set port_fanout [llength [$scan_enable getITerms]]
check scan_enable [expr {$se_pins >= [llength $scan_flops] && !$se_inverted && $port_fanout <= 32}] \
  "$se_pins SE pins behind a buffer tree ($se_inverted inverted), $port_fanout loads on the port's net"

# CELL MIX
# SLVT at most a quarter of the standard cells.
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]
check slvt_share [expr {$slvt <= 25.0}] [format "%.1f%% SLVT of %d cells (LVT %d, RVT %d)" $slvt $cells [dict get $counts L] [dict get $counts R]]

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
