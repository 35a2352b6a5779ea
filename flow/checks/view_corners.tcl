set failures 0

proc check {name status detail} {
  puts [format "%-5s %-26s %s" $status $name $detail]
  if {$status eq "FAIL"} { incr ::failures }
}

# CLOCK-TO-OUTPUT BY PIN
# For each output pin, the least first entry of its cell_rise and cell_fall tables under a rising_edge arc from
# the clock: the delay at the smallest slew and load. A view without such an arc, or with a table that can't be
# read, fails.
proc clock_to_output {file clock} {
  if {![file readable $file]} { error "no view $file" }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set delays [dict create]
  set pin ""
  set direction ""
  set related ""
  set edge ""
  set table ""
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set pin $name
      set direction ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> value]} {
      set direction $value
    } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set related ""
      set edge ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> value]} {
      set related $value
    } elseif {[regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> value]} {
      set edge $value
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> kind]} {
      set table $kind
    } elseif {$table ne "" && [regexp {values\s*\(\s*"([^"]*)"} $line -> row]} {
      if {$direction eq "output" && $related eq $clock && $edge eq "rising_edge"} {
        set first [lindex [split $row ,] 0]
        if {![string is double -strict $first]} { error "$file: pin $pin: unreadable table row \"$row\"" }
        if {![dict exists $delays $pin] || $first < [dict get $delays $pin]} {
          dict set delays $pin $first
        }
      }
      set table ""
    }
  }
  if {[dict size $delays] == 0} { error "$file: no clock-to-output arc from $clock" }
  return $delays
}

if {[llength $argv] != 4 || [catch {
  lassign $argv clock slow typical fast
  set views [dict create slow [clock_to_output $slow $clock] typical [clock_to_output $typical $clock] \
    fast [clock_to_output $fast $clock]]
} message]} {
  check view_reading FAIL [expr {[info exists message] ? $message : "expected the clock and the slow, typical and fast views"}]
  exit 1
}

# ORDER OF THE CORNERS
# A view written with more than one corner loaded carries the slow corner's delays at every corner, which would
# hide hold misses at the top. Every output pin must therefore be strictly faster at each faster corner.
set pins [lsort -dictionary [dict keys [dict get $views slow]]]
set missing {}
set unordered {}
set ratio 0.0
set ratio_pin ""
foreach pin $pins {
  if {![dict exists $views typical $pin] || ![dict exists $views fast $pin]} {
    lappend missing $pin
    continue
  }
  set slow_delay [dict get $views slow $pin]
  set typical_delay [dict get $views typical $pin]
  set fast_delay [dict get $views fast $pin]
  if {!($fast_delay < $typical_delay && $typical_delay < $slow_delay)} {
    lappend unordered "$pin ($slow_delay, $typical_delay, $fast_delay)"
  }
  if {$fast_delay / $slow_delay > $ratio} {
    set ratio [expr {$fast_delay / $slow_delay}]
    set ratio_pin $pin
  }
}
foreach corner {typical fast} {
  foreach pin [dict keys [dict get $views $corner]] {
    if {![dict exists $views slow $pin]} { lappend missing $pin }
  }
}

check view_pins [expr {[llength $missing] ? "FAIL" : "PASS"}] \
  "[llength $pins] output pins with a clock arc[expr {[llength $missing] ? ", missing at a corner: [lrange $missing 0 4]" : ""}]"
check view_corner_order [expr {[llength $unordered] ? "FAIL" : "PASS"}] \
  [expr {[llength $unordered] ? "[llength $unordered] pins not faster at FF than at TT and SS, first [lindex $unordered 0]" \
    : [format "every pin faster at TT than at SS and at FF than at TT, FF at most %.2f of SS (%s)" $ratio $ratio_pin]}]
exit [expr {$::failures > 0}]
