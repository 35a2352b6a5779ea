# A gate-level netlist linked by the timing tool against the cells' and blocks' timing views, and its parasitics
# read onto it. Every fault is a FAIL line, and any FAIL or error ends the session with an error.
set failures 0
proc check {name ok detail} {
  puts [format "%-5s %-34s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}
set netlist $::env(READ_BACK_NETLIST)
set top $::env(READ_BACK_TOP)
set name [file tail $netlist]

# MODULES
# Each module is defined once and the top is one of them, so the file links on its own.
set handle [open $netlist]
set modules [lmap {line module} [regexp -all -inline -line {^\s*module\s+(\S+?)\s*\(} [read $handle]] { set module }]
close $handle
set counts {}
foreach module $modules { dict incr counts $module }
set repeated [dict keys [dict filter $counts script {module count} { expr {$count > 1} }]]
check "$name modules" [expr {[llength $modules] && ![llength $repeated] && $top in $modules}] \
  "[llength $modules] modules ([join [lsort [dict keys $counts]] {, }]), top $top, defined more than once: [llength $repeated] $repeated"

# LINK
foreach library $::env(READ_BACK_LIBERTIES) { read_liberty $library }
read_verilog $netlist
link_design $top
# A module that the netlist lacks becomes a black box in the link, so every cell instance must name a cell of
# the timing views.
set leaves 0
set viewed {}
set unresolved {}
set instances {}
foreach instance [get_cells -hierarchical *] {
  dict incr instances [get_property $instance ref_name]
  if {[get_property $instance is_hierarchical]} continue
  incr leaves
  set cell [get_property $instance ref_name]
  if {![dict exists $viewed $cell]} { dict set viewed $cell [llength [get_lib_cells -quiet */$cell]] }
  if {![dict get $viewed $cell]} { lappend unresolved "[get_full_name $instance] ($cell)" }
}
check "$name link" [expr {$leaves > 0 && ![llength $unresolved]}] \
  "$leaves cell instances, [llength $unresolved] without a timing view [lrange $unresolved 0 2]"
if {[info exists ::env(READ_BACK_INSTANCES)]} {
  foreach {module expected} $::env(READ_BACK_INSTANCES) {
    set found [expr {[dict exists $instances $module] ? [dict get $instances $module] : 0}]
    check "$name $module copies" [expr {$found == $expected}] "$found instances of module $module, $expected expected"
  }
}

# PARASITICS
if {[info exists ::env(READ_BACK_SPEF)]} {
  read_spef $::env(READ_BACK_SPEF)
  with_output_to_variable annotation { report_parasitic_annotation }
  set annotation [string trim $annotation]
  check "[file tail $::env(READ_BACK_SPEF)] read" [regexp {Found \d+ unannotated drivers} $annotation] [join [split $annotation "\n"] {, }]
}
if {$failures} { error "$failures read-back faults" }
