set limit 25.0                           ;# percent of standard cells, the specification's limit
set failures 0

proc check {name status detail} {
  puts [format "%-5s %-26s %s" $status $name $detail]
  if {$status eq "FAIL"} { incr ::failures }
}

# REPORTS
# The partition's counts first, then the top's. A missing report or line, or one that can't be read, fails.
proc read_counts {file} {
  if {![file readable $file]} { error "no report $file" }
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set found {blocks {}}
  foreach line $lines {
    if {[regexp {^cell_mix design (\S+) database (\S+)$} $line -> design database]} {
      dict set found design $design
      dict set found database $database
    } elseif {[regexp {^cells lvt (\d+) rvt (\d+) slvt (\d+) unknown (\d+)( .*)?$} $line -> lvt rvt slvt unknown names]} {
      dict set found cells [list $lvt $rvt $slvt $unknown [string trim $names]]
    } elseif {[regexp {^block (\S+) (\d+)$} $line -> name count]} {
      dict set found blocks $name $count
    } elseif {$line eq "end"} {
      dict set found end 1
    } else {
      error "$file: unreadable line: $line"
    }
  }
  foreach section {design cells end} {
    if {![dict exists $found $section]} { error "$file: no $section line" }
  }
  return $found
}

if {[llength $argv] != 2 || [catch {
  set partition [read_counts [lindex $argv 0]]
  set top [read_counts [lindex $argv 1]]
} message]} {
  check slvt_reports FAIL [expr {[info exists message] ? $message : "expected the partition's and the top's reports"}]
  exit 1
}

# SHARE AT EACH LEVEL AND OVER THE WHOLE DESIGN
# Each level counts its own standard cells; the whole design takes the partition once for each placed copy.
proc share {slvt total} { expr {100.0 * $slvt / max(1, $total)} }

foreach level [list $partition $top] {
  lassign [dict get $level cells] lvt rvt slvt unknown names
  set total [expr {$lvt + $rvt + $slvt + $unknown}]
  set percent [share $slvt $total]
  set ok [expr {$percent <= $limit && $unknown == 0 && $total > 0}]
  check "slvt [dict get $level design]" [expr {$ok ? "pass" : "FAIL"}] [format "%.1f%% of %d cells in %s (LVT %d, RVT %d, SLVT %d)%s" \
    $percent $total [dict get $level database] $lvt $rvt $slvt [expr {$unknown ? ", $unknown of no known threshold voltage: $names" : ""}]]
}

set name [dict get $partition design]
set copies [expr {[dict exists $top blocks $name] ? [dict get $top blocks $name] : 0}]
lassign [dict get $partition cells] lvt rvt slvt unknown
set partition_total [expr {$lvt + $rvt + $slvt + $unknown}]
set partition_slvt $slvt
lassign [dict get $top cells] lvt rvt slvt unknown
set total [expr {$copies * $partition_total + $lvt + $rvt + $slvt + $unknown}]
set slvt [expr {$copies * $partition_slvt + $slvt}]
set percent [share $slvt $total]
check "slvt whole design" [expr {$copies > 0 && $percent <= $limit ? "pass" : "FAIL"}] \
  [format "%.1f%% of %d cells, %d copies of %s and the top" $percent $total $copies $name]

if {$failures} {
  puts "SLVT share: $failures failed"
  exit 1
}
puts "SLVT share: all passed, limit $limit%"
