read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { return [expr {$value / double($::dbu)}] }

proc check {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc box {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# PARTITION COPIES
# Copy p stands in pair row p/2 from the north, the even one west of the spine in R0 and the odd one east in MY,
# so that both port edges face the spine.
set die [$block getDieArea]
set core [$block getCoreArea]
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} { set index [$inst getName] }
  dict set partitions $index $inst
}
check partition_count [expr {[lsort [dict keys $partitions]] eq {0 1 2 3 4 5 6 7}}] \
  "[dict size $partitions] blocks, indices [lsort [dict keys $partitions]]"

set faults {}
set rows {}
dict for {index inst} $partitions {
  if {![string is integer $index]} continue
  set pair [expr {$index / 2}]
  set side [expr {$index % 2 ? "east" : "west"}]
  set orientation [expr {$index % 2 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $orientation} { lappend faults "[$inst getName] [$inst getOrient]" }
  if {![$inst isFixed]} { lappend faults "[$inst getName] [$inst getPlacementStatus]" }
  dict set rows $pair $side [box [$inst getBBox]]
}
for {set pair 0} {$pair < 4} {incr pair} {
  if {![dict exists $rows $pair west] || ![dict exists $rows $pair east]} {
    lappend faults "pair $pair incomplete"
    continue
  }
  lassign [dict get $rows $pair west] west_x0 west_y0 west_x1 west_y1
  lassign [dict get $rows $pair east] east_x0 east_y0 east_x1 east_y1
  if {$west_y0 != $east_y0} { lappend faults "pair $pair copies at different heights" }
  if {$west_x1 >= $east_x0} { lappend faults "pair $pair without a spine between its copies" }
  if {$pair > 0 && [dict exists $rows [expr {$pair - 1}] west] && $west_y1 >= [lindex [dict get $rows [expr {$pair - 1}] west] 1]} {
    lappend faults "pair $pair not south of pair [expr {$pair - 1}]"
  }
}
check partition_pairs [expr {![llength $faults]}] "[llength $faults] faults [lrange $faults 0 3]"

# OUTLINE AND UTILIZATION
# Two partition columns beside the spine, four pair rows with three channels and two end caps, and the margin.
set width [expr {2 * $::env(PARTITION_WIDTH) + $::env(SPINE_WIDTH) + 2 * $::env(CORE_MARGIN)}]
set height [expr {4 * $::env(PARTITION_HEIGHT) + 3 * $::env(CHANNEL_HEIGHT) + 2 * $::env(END_CAP_HEIGHT) + 2 * $::env(CORE_MARGIN)}]
set aspect [expr {[$die dy] / double([$die dx])}]
set planned [expr {$height / $width}]
check outline [expr {abs([um [$die dx]] - $width) < 0.054 && abs([um [$die dy]] - $height) < 0.27}] \
  [format "%.3f x %.3f um, height/width %.3f, planned %.3f x %.3f um (%.3f)" [um [$die dx]] [um [$die dy]] $aspect $width $height $planned]

# The top's own cells fill the core left free by the partitions to no more than the flow's placement density.
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} { set block_area [expr {$block_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set free [expr {[$core dx] * double([$core dy]) - $block_area}]
set utilization [expr {100.0 * $cell_area / $free}]
check utilization [expr {$utilization <= 100.0 * $::env(PLACE_DENSITY)}] \
  [format "%.1f%% of the core outside the partitions (cells and taps, %.0f um2), placement density %.0f%%" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * $::env(PLACE_DENSITY)}]]

# CHANNELS
# Between pair rows, west and east of the spine, at most 12 um high, with only repeaters, taps and fill in them.
set channel_limit 12.0
set heights {}
set channels {}
for {set pair 1} {$pair < 4} {incr pair} {
  foreach side {west east} {
    if {![dict exists $rows $pair $side] || ![dict exists $rows [expr {$pair - 1}] $side]} continue
    lassign [dict get $rows $pair $side] x0 - x1 y1
    set y0 [lindex [dict get $rows [expr {$pair - 1}] $side] 1]
    lappend heights [um [expr {$y0 - $y1}]]
    lappend channels [list $x0 $y1 $x1 $y0]
  }
}
set widest [expr {[llength $heights] ? [tcl::mathfunc::max {*}$heights] : "none"}]
set narrowest [expr {[llength $heights] ? [tcl::mathfunc::min {*}$heights] : "none"}]
check channel_height [expr {[llength $heights] == 6 && $widest <= $channel_limit && $narrowest > 0}] \
  "[llength $heights] channels of $narrowest to $widest um, limit $channel_limit um"

set logic {}
set kinds {}
set repeaters 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set inside 0
  foreach channel $channels { if {[overlaps [box [$inst getBBox]] $channel]} { set inside 1; break } }
  if {!$inside} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(BUF|HB[0-9]|INV|CKINVDC)x} [$master getName]]} {
    incr repeaters
  } else {
    lappend logic [$inst getName]
    dict incr kinds [regsub {x[0-9p]+.*$} [$master getName] {}]
  }
}
set kinds [lsort -stride 2 -index 1 -integer -decreasing $kinds]
check plain_channels [expr {![llength $logic]}] \
  "$repeaters repeaters, taps and fill cells, [llength $logic] other cells in the channels ([join [lrange $kinds 0 9] { }])"

# PINS
# Classifier and ACM on the north edge, gateways on the south edge, and the rest on the west edge: APB, strobe,
# clock and resets in the middle channel, scan inputs in the north channel and scan outputs in the south channel.
proc edge_of {bterm} {
  global die
  set boxes {}
  foreach pin [$bterm getBPins] { lappend boxes {*}[$pin getBoxes] }
  if {[llength $boxes] != 1} { return "[llength $boxes] shapes" }
  set shape [lindex $boxes 0]
  if {[$shape yMax] == [$die yMax]} { return north }
  if {[$shape yMin] == [$die yMin]} { return south }
  if {[$shape xMin] == [$die xMin]} { return west }
  if {[$shape xMax] == [$die xMax]} { return east }
  return inside
}

set sides {north {cls_* acm_*} south {gw*} west {p* sf_strobe clk rst_n scan_*}}
set misplaced {}
set counts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns { if {$wanted eq "" && [string match $pattern $name]} { set wanted $side } }
  }
  set edge [edge_of $bterm]
  dict incr counts $edge
  if {$edge ne $wanted} { lappend misplaced "$name $edge" }
}
check pin_sides [expr {![llength $misplaced]}] \
  "[join [lmap {edge count} $counts { format "%d %s" $count $edge }] {, }]; [llength $misplaced] misplaced [lrange $misplaced 0 3]"

# West pins by channel, counted from the north; the first pattern that matches binds.
set channel_of {scan_in* 1 scan_out* 3 * 2}
set outside {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [edge_of $bterm] ne "west"} continue
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach {pattern pair} $channel_of { if {[string match $pattern [$bterm getName]]} break }
  if {![dict exists $rows $pair west] || ![dict exists $rows [expr {$pair - 1}] west] ||
      $y <= [lindex [dict get $rows $pair west] 3] || $y >= [lindex [dict get $rows [expr {$pair - 1}] west] 1]} {
    lappend outside [$bterm getName]
  }
}
check west_pin_channels [expr {![llength $outside]}] "[llength $outside] west pins outside their channel [lrange $outside 0 3]"

# ROUTING LAYERS
# Signals on M2 to M7 (M1 inside the cells), and the supply mesh on M8 and M9 with nothing above.
check routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) in {M1 M2}}] \
  "flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $supply_layers} { lappend supply_layers $layer }
    }
  }
}
set above [lsearch -all -inline -not -regexp $supply_layers {^M[1-9]$}]
check supply_layers [expr {"M8" in $supply_layers && "M9" in $supply_layers && ![llength $above]}] \
  "grid on [lsort $supply_layers]"

if {$failures} {
  puts "top floorplan check: $failures failed"
  exit 1
}
puts "top floorplan check: all passed"
