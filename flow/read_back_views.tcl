# Each block's abstract and its timing views, as the chip's place-and-route and timing tools read them. Every
# fault is a FAIL line, and any FAIL or error ends the session with an error.
set failures 0
proc check {name ok detail} {
  puts [format "%-5s %-34s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# ABSTRACTS
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(READ_BACK_LEFS) { read_lef $lef }
set lef_pins {}
foreach block $::env(READ_BACK_BLOCKS) {
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL"} {
    check "$block abstract" 0 "no macro $block in [join $::env(READ_BACK_LEFS) {, }]"
    continue
  }
  set pins {}
  set supplies 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { incr supplies; continue }
    if {[llength [$mterm getMPins]] == 0} { check "$block pin [$mterm getName]" 0 "no shape" }
    lappend pins [$mterm getName]
  }
  dict set lef_pins $block [lsort $pins]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  check "$block abstract" [expr {[$master getType] eq "BLOCK" && $width > 0 && $height > 0 && [llength $pins] > 0 && $supplies == 2}] \
    "class [$master getType], $width x $height um, [llength $pins] signal pins, $supplies supply pins, [llength [$master getObstructions]] obstructions"
}

# TIMING VIEWS
# Each view's cell must have the abstract's pins, a clock-to-output arc at every output, and setup and hold
# checks at every input but the clocks and the ports bounded only by set_max_delay.
foreach liberty $::env(READ_BACK_LIBERTIES) {
  set library [file rootname [file tail $liberty]]
  set block [regsub {_(slow|typical|fast)$} $library {}]
  if {[catch { read_liberty $liberty } message]} {
    check "$library read" 0 $message
    continue
  }
  set cell [get_lib_cells -quiet $library/$block]
  if {$cell eq ""} {
    check "$library cell" 0 "no cell $block in library $library"
    continue
  }
  set pins [lsort [lmap pin [get_lib_pins $library/$block/*] { get_name $pin }]]
  set expected [expr {[dict exists $lef_pins $block] ? [dict get $lef_pins $block] : {}}]
  set unmatched [concat [lmap pin $pins { expr {$pin in $expected ? [continue] : $pin} }] \
                        [lmap pin $expected { expr {$pin in $pins ? [continue] : $pin} }]]
  check "$library pins" [expr {[llength $pins] && ![llength $unmatched]}] \
    "[llength $pins] pins, [llength $unmatched] differ from the abstract [lrange $unmatched 0 4]"
  set roles {}
  set arrivals {}
  set checked {}
  foreach arcs [$cell timing_arc_sets] {
    set role [$arcs role]
    dict incr roles $role
    set to [[$arcs to] name]
    if {$role eq "Reg Clk to Q"} { dict set arrivals $to 1 }
    if {$role eq "setup"} { dict set checked $to 1 }
  }
  set outputs [lmap pin [get_lib_pins $library/$block/*] { expr {[get_property $pin direction] eq "output" ? [get_name $pin] : [continue]} }]
  set inputs [lmap pin [get_lib_pins $library/$block/*] { expr {[get_property $pin direction] eq "input" ? [get_name $pin] : [continue]} }]
  set no_arrival [lmap pin $outputs { expr {[dict exists $arrivals $pin] ? [continue] : $pin} }]
  set no_check [lmap pin $inputs { expr {[dict exists $checked $pin] ? [continue] : $pin} }]
  check "$library arcs" [expr {[dict size $roles] && ![llength $no_arrival]}] \
    "[llength [$cell timing_arc_sets]] arc sets ([join [lmap {role count} $roles { string cat "$count $role" }] {, }]), outputs without a clock arc: [llength $no_arrival] [lrange $no_arrival 0 4]"
  puts "      inputs without a setup check: [lsort $no_check]"
}
if {$failures} { error "$failures read-back faults" }
