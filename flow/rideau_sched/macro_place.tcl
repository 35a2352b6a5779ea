# PARTITIONS BY QUERY
# Partition p sits in pair row p/2, counted from the north; the even one is the west copy (R0), the odd one
# the east copy (MY), so both meet the spine with their port edge.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sched_part"} continue
  if {![regexp {\[(\d+)} [$inst getName] -> index]} { error "no partition index in [$inst getName]" }
  dict set partitions $index [$inst getName]
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
  error "expected partitions 0 to 7, found [lsort -integer [dict keys $partitions]]"
}

# GRID
# Lower edges on a row boundary that is also a multiple of the M4 pitch, so that the partition pins lie on M4 tracks.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.270 * $dbu)}]
set m4_pitch [expr {round(0.048 * $dbu)}]

proc on_pin_grid {y} {
  global core row_height m4_pitch dbu
  set row [expr {round(($y * $dbu - [$core yMin]) / double($row_height))}]
  while {([$core yMin] + $row * $row_height) % $m4_pitch != 0} { incr row -1 }
  return [expr {([$core yMin] + $row * $row_height) / double($dbu)}]
}

# PAIRS
set width $::env(PARTITION_WIDTH)
set height $::env(PARTITION_HEIGHT)
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set east_x [expr {$core_left + $width + $::env(SPINE_WIDTH)}]
for {set pair 0} {$pair < 4} {incr pair} {
  set top [expr {$core_top - $::env(END_CAP_HEIGHT) - $pair * ($height + $::env(CHANNEL_HEIGHT))}]
  set y [on_pin_grid [expr {$top - $height}]]
  place_macro -macro_name [dict get $partitions [expr {2 * $pair}]] -location [list $core_left $y] -orientation R0
  place_macro -macro_name [dict get $partitions [expr {2 * $pair + 1}]] -location [list $east_x $y] -orientation MY
}

# CHANNELS
# The channels between pair rows hold only wires. Soft blockages kept the global placer's cells out, but
# legalization and repair still put 97 logic cells there (top-route-1), and hard ones clash with the taps.
# So the rows in a channel are cut back to the spine, which runs on through it. No net needs a repeater
# across a channel.
set spine_left [expr {round(($core_left + $width) * $dbu)}]
set spine_right [expr {round($east_x * $dbu)}]
set cut 0
for {set pair 0} {$pair < 3} {incr pair} {
  set upper [[[$block findInst [dict get $partitions [expr {2 * $pair}]]] getBBox] yMin]
  set lower [[[$block findInst [dict get $partitions [expr {2 * $pair + 2}]]] getBBox] yMax]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    if {$y < $lower || $y + [$site getHeight] > $upper} continue
    set site_width [$site getWidth]
    set first [expr {$x + int(ceil(double($spine_left - $x) / $site_width)) * $site_width}]
    set count [expr {($spine_right - $first) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $first $y $orient HORIZONTAL $count $site_width
    incr cut
  }
}
puts "macro placement: $cut rows in the channels cut back to the spine"
