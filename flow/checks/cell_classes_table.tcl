# Tables of the cells of each level by class, and the whole design with the partition counted once for each copy
# that the top places. Cells as placed are the standard cells with taps and end caps, as the flow's records count
# them. Fillers and decaps stand apart, and so do macros and the partition copies.
set requirement 226000                  ;# cells as placed, from the specification

proc read_classes {file} {
  if {![file readable $file]} { error "no report $file" }
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set found {classes {}}
  foreach line $lines {
    if {[regexp {^cell_classes design (\S+) database (\S+) netlist (\S+)$} $line -> design database netlist]} {
      dict set found design $design
      dict set found database $database
    } elseif {[regexp {^synthesized (\d+) blocks (\d+) gone(.*)$} $line -> synthesized - gone]} {
      dict set found synthesized $synthesized
      dict set found gone [string trim $gone]
    } elseif {[regexp {^class (synthesis|added|fill|block) (\d+) (.+)$} $line -> group count class]} {
      dict set found classes $class [list $group $count]
    } elseif {$line eq "end"} {
      dict set found end 1
    } else {
      error "$file: unreadable line: $line"
    }
  }
  foreach section {design synthesized end} {
    if {![dict exists $found $section]} { error "$file: no $section line" }
  }
  if {![dict size [dict get $found classes]]} { error "$file: no class" }
  return $found
}

if {[llength $argv] != 2} { puts stderr "usage: cell_classes_table.tcl partition_report top_report"; exit 1 }
if {[catch {
  set partition [read_classes [lindex $argv 0]]
  set top [read_classes [lindex $argv 1]]
} message]} {
  puts stderr "cell classes: $message"
  exit 1
}
if {[dict keys [dict get $partition classes]] ne [dict keys [dict get $top classes]]} {
  puts stderr "cell classes: the two reports have different classes"
  exit 1
}
set name [dict get $partition design]
if {![dict exists $top classes {macros and blocks}]} { puts stderr "cell classes: the top report has no blocks"; exit 1 }
set copies 8
set top_blocks [lindex [dict get $top classes {macros and blocks}] 1]
if {$top_blocks != $copies} {
  puts stderr "cell classes: the top places $top_blocks blocks, not $copies copies of $name"
  exit 1
}

proc total {level groups} {
  set sum 0
  dict for {class entry} [dict get $level classes] {
    if {[lindex $entry 0] in $groups} { incr sum [lindex $entry 1] }
  }
  return $sum
}
proc figure {n} {
  regsub -all {\d(?=(\d{3})+$)} $n {&,}
}

# TABLE
set rule [string repeat - 92]
puts [format "%-30s %12s %14s %12s %14s" class partition "x $copies" top "whole design"]
puts $rule
proc row {label part top} {
  upvar copies copies
  puts [format "%-30s %12s %14s %12s %14s" $label [figure $part] [figure [expr {$copies * $part}]] [figure $top] \
    [figure [expr {$copies * $part + $top}]]]
}
foreach {groups heading} {synthesis {present at synthesis} added {added by the layout flow}} {
  puts "$heading"
  dict for {class entry} [dict get $partition classes] {
    if {[lindex $entry 0] ne $groups} continue
    row "  $class" [lindex $entry 1] [lindex [dict get $top classes $class] 1]
  }
}
puts $rule
set part_placed [total $partition {synthesis added}]
set top_placed [total $top {synthesis added}]
row "cells as placed" $part_placed $top_placed
set part_taps [expr {[lindex [dict get $partition classes taps] 1] + [lindex [dict get $partition classes {end caps}] 1]}]
set top_taps [expr {[lindex [dict get $top classes taps] 1] + [lindex [dict get $top classes {end caps}] 1]}]
row "  without taps and end caps" [expr {$part_placed - $part_taps}] [expr {$top_placed - $top_taps}]
row "standard cells at synthesis" [dict get $partition synthesized] [dict get $top synthesized]
puts $rule
puts "not cells as placed"
foreach class {fillers decaps} {
  row "  $class" [lindex [dict get $partition classes $class] 1] [lindex [dict get $top classes $class] 1]
}
puts [format "%-30s %12s %14s %12s" "  macros and blocks" [lindex [dict get $partition classes {macros and blocks}] 1] \
  [figure [expr {$copies * [lindex [dict get $partition classes {macros and blocks}] 1]}]] $top_blocks]
puts $rule
set whole [expr {$copies * $part_placed + $top_placed}]
puts [format "whole design as placed %s cells (%s without taps and end caps), against about %s in the specification (%.2f times)" \
  [figure $whole] [figure [expr {$whole - $copies * $part_taps - $top_taps}]] [figure $requirement] [expr {double($whole) / $requirement}]]
puts "synthesized instances gone from the layout: partition [dict get $partition gone], top [dict get $top gone]"
puts "sources: [dict get $partition database] of $name, [dict get $top database] of [dict get $top design]"
