set failures 0
set placements 8
set classes {inputs outputs inside across}
set class_names {inputs "top to partition inputs" outputs "partition outputs to top" inside "inside a partition"
                 across "partition to partition" top "top only"}

proc check {name status detail} {
  puts [format "%-5s %-26s %s" $status $name $detail]
  if {$status eq "FAIL"} { incr ::failures }
}

proc signed {slack} { expr {$slack eq "none" ? "no path" : [format "%+.1f ps" $slack]} }

# REPORTS
# Each corner's session writes one report. A missing report, section or line, or one that can't be read, fails.
foreach file $argv {
  if {![file readable $file]} {
    check [file rootname [file tail $file]] FAIL "no report $file"
    continue
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle

  set header [lindex $lines 0]
  if {![regexp {^flat_timing corner (slow|fast) check (setup|hold) mode (result|trial)$} $header -> corner kind mode]} {
    check [file tail $file] FAIL "unreadable header: $header"
    continue
  }
  set found {}
  set paths {}
  set broken {}
  foreach line [lrange $lines 1 end] {
    if {[regexp {^link placements (\d+) cells (\d+)$} $line -> count cells]} {
      dict set found link [list $count $cells]
    } elseif {[regexp {^parasitics top (\S+) partition (\S+)$} $line -> top partition]} {
      dict set found parasitics [list $top $partition]
    } elseif {[regexp {^annotation internal (\d+) boundary (\d+) top (\d+)$} $line -> internal boundary top]} {
      dict set found annotation [list $internal $boundary $top]
    } elseif {[regexp {^reference (\S.*)$} $line -> pins]} {
      dict set found reference $pins
    } elseif {[regexp {^path (\S+) (inputs|outputs|inside|across|top) (none|-?[0-9.]+) (\S+) (\S+)$} $line -> place class slack from to]} {
      dict set paths $place $class [list $slack $from $to]
    } elseif {[regexp {^end (\d+) s$} $line -> seconds]} {
      dict set found end $seconds
    } else {
      lappend broken $line
    }
  }
  set missing [lmap section {link parasitics annotation reference end} { if {[dict exists $found $section]} continue; set section }]
  set places [lsort [lsearch -all -inline -not -exact [dict keys $paths] -]]
  foreach place $places {
    foreach class $classes { if {![dict exists $paths $place $class]} { lappend missing "$place $class" } }
  }
  if {![dict exists $paths - top]} { lappend missing "top only" }
  if {[llength $places] != $placements} { lappend missing "[llength $places] of $placements placements" }
  if {[llength $broken] || [llength $missing]} {
    check "$kind report" FAIL "$file: missing [join $missing {, }]; unreadable [lrange $broken 0 2]"
    continue
  }
  set trial [expr {$mode eq "trial"}]

  # LINK AND PARASITICS
  lassign [dict get $found link] count cells
  check "$kind link" [expr {$count == $placements ? "pass" : "FAIL"}] \
    "$corner corner: $count partition copies linked as hierarchy, $cells cells in all"
  lassign [dict get $found parasitics] top_spef partition_spef
  lassign [dict get $found annotation] internal boundary top
  if {$trial} {
    check "$kind parasitics" [expr {$internal == 0 ? "pass" : "FAIL"}] \
      "$internal partition nets without parasitics ($partition_spef); trial without the top's SPEF, $boundary boundary and $top top drivers bare"
  } else {
    check "$kind parasitics" [expr {$internal + $boundary + $top == 0 ? "pass" : "FAIL"}] \
      "drivers short of parasitics: $internal inside partitions, $boundary on partition edges, $top at the top ($top_spef, $partition_spef)"
  }
  check "$kind clock reference" info "port delays count from [join [dict get $found reference] {, }]"

  # PLACEMENTS
  # Paths that start or end inside each copy. In a trial only the paths inside a partition are results.
  set worst_class {}
  foreach place $places {
    set worst {}
    foreach class $classes {
      lassign [dict get $paths $place $class] slack from to
      if {$slack ne "none" && (!$trial || $class eq "inside")} {
        if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $class $from $to] }
      }
    }
    set others [join [lmap class $classes { if {$trial && $class ne "inside"} { format "%s %s" $class [signed [lindex [dict get $paths $place $class] 0]] } else continue }] ", "]
    if {![llength $worst]} {
      check "$kind $place" FAIL "no timed path inside the partition"
      continue
    }
    lassign $worst slack class from to
    check "$kind $place" [expr {$slack < 0 ? "FAIL" : "pass"}] \
      "[signed $slack] $class, $from -> $to[expr {$trial ? "; trial: $others" : ""}]"
  }

  # PATH CLASSES
  foreach class [concat $classes top] {
    set worst {}
    foreach place [expr {$class eq "top" ? "-" : $places}] {
      lassign [dict get $paths $place $class] slack from to
      if {$slack ne "none" && (![llength $worst] || $slack < [lindex $worst 0])} { set worst [list $slack $place $from $to] }
    }
    if {![llength $worst]} {
      set status [expr {$class eq "across" ? "pass" : "FAIL"}]
      check "$kind $class" [expr {$trial && $class ne "inside" ? "trial" : $status}] "[dict get $class_names $class]: no path"
      continue
    }
    lassign $worst slack place from to
    set status [expr {$slack < 0 ? "FAIL" : "pass"}]
    check "$kind $class" [expr {$trial && $class ne "inside" ? "trial" : $status}] \
      "[dict get $class_names $class]: [signed $slack], $from -> $to"
  }
  puts "flat $kind at the $corner corner: [expr {$trial ? "trial without the top's parasitics" : "result"}], session took [dict get $found end] s"
}

if {$failures} {
  puts "flat timing: $failures failed"
  exit 1
}
puts "flat timing: all passed"
