set start [clock seconds]
set corner $::env(FLAT_CORNER)
set delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $delay]
set top_spef $::env(FLAT_TOP_SPEF)
set mode [expr {$top_spef eq "" ? "trial" : "result"}]

proc step {text} {
  puts [format "flat timing %s, %4d s: %s" $::corner [expr {[clock seconds] - $::start}] $text]
}

# LIBRARIES AND NETLISTS
# One corner a session, since corners loaded together mix their clock latencies.
foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty $library }
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes $::env(FLAT_TOP)]} { error "$::env(FLAT_TOP) does not link without empty boxes" }

# PLACEMENTS
# Every partition copy is linked to the partition's routed netlist as a hierarchical instance.
set partitions [lsort [lmap instance [get_cells -filter "ref_name == $::env(FLAT_PARTITION)" *] { get_full_name $instance }]]
proc owner {name} {
  foreach partition $::partitions {
    if {[string first $partition/ $name] == 0} { return $partition }
  }
  return -
}

set cells {}
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  dict lappend cells [owner [get_full_name $instance]] $instance
}
foreach partition $partitions {
  if {![get_property [get_cells $partition] is_hierarchical] || ![dict exists $cells $partition]} {
    error "$partition is not linked to the partition's netlist"
  }
}
step "linked [llength $partitions] partitions, [tcl::mathop::+ {*}[lmap {name members} $cells { llength $members }]] cells"

# PARASITICS
# The top's SPEF goes first: a SPEF read later replaces the whole network of every net that it names, so the top's,
# read last, would drop the partitions' share of each net that crosses a partition edge.
proc read_parasitics {} {
  set files {}
  if {$::top_spef ne ""} { lappend files {} $::top_spef }
  foreach partition $::partitions { lappend files $partition $::env(FLAT_PARTITION_SPEF) }
  foreach {path file} $files {
    sta::redirect_string_begin
    set failed [catch { read_spef {*}[expr {$path eq "" ? "" : [list -path $path]}] $file } message]
    set text [sta::redirect_string_end]
    if {$failed || [regexp -line {^(Warning|Error).*$} $text message]} { error "SPEF $file [expr {$path eq "" ? "" : "on $path"}]: $message" }
  }
}
read_parasitics
step "parasitics read"

# CONSTRAINTS
# The SRAMs have a typical view only, so they keep the 10% derates of the partition's own constraints.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# The top's functional constraints, as sign-off reads them: scan_en held at 0, the clocks propagated through the
# built trees, and port budgets from the mean clock arrival at the registers. Note that in a flat session that
# mean takes in the partitions' registers too.
unset -nocomplain ::env(SCAN_EN_FREE)
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set references [lmap {key pin} [array get ::clock_arrival::chosen] { get_full_name $pin }]
step "constraints read, port delays from [join $references {, }]"

# The loads that the constraints set on the top's outputs count only once its SPEF is read again, and the
# partitions' after it.
if {$top_spef ne ""} {
  read_parasitics
  step "parasitics read again"
}

# PATH GROUPS
# Paths through a partition's input or output pins get groups of their own, so that the worst path inside a
# partition or inside the top never hides one that crosses an edge at the same register.
for {set index 0} {$index < [llength $partitions]} {incr index} {
  set partition [lindex $partitions $index]
  set inputs {}
  set outputs {}
  foreach pin [get_pins $partition/*] {
    if {[get_full_name $pin] eq "$partition/clk"} continue
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
  group_path -name into_$index -through $inputs
  group_path -name from_$index -through $outputs
}
set groups [sta::path_group_names]
for {set index 0} {$index < [llength $partitions]} {incr index} {
  if {"into_$index" ni $groups || "from_$index" ni $groups} { error "path groups of [lindex $partitions $index] missing: $groups" }
}

# ANNOTATION
# Drivers with at least one load whose net has no parasitics, or only part of them. A net that stays inside one
# partition is internal, one that crosses a partition edge a boundary net. Without the top's SPEF (a trial) every
# top net is bare, so those are only counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set counts {internal 0 boundary 0 top 0}
set bare {}
foreach line [split $text "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set name [string map {\\ {}} $name]
  if {$mode eq "trial" && [owner $name] eq "-"} {
    dict incr counts top
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net eq ""} { error "annotation report names $name, which has no net" }
  set owners [owner $name]
  set loads 0
  foreach other [get_pins -quiet -of_objects $net] {
    if {[$other is_hierarchical] || ![$other is_load]} continue
    incr loads
    lappend owners [owner [get_full_name $other]]
  }
  if {!$loads} continue
  lappend bare $name
  set owners [lsort -unique $owners]
  if {[llength $owners] > 1} {
    dict incr counts boundary
  } elseif {$owners eq "-"} {
    dict incr counts top
  } else {
    dict incr counts internal
  }
}
step "annotation: [dict get $counts internal] internal, [dict get $counts boundary] boundary and [dict get $counts top] top drivers short of parasitics [lrange $bare 0 4]"

# PATH CLASSES
# The worst path of each class by its start and end: top to partition inputs, partition outputs to top, inside a
# partition, partition to partition (the scan chains, counted at both ends) and top only. Paths inside a partition
# or inside the top are in the clocks' own groups, and every path that crosses an edge is in one of the groups above.
set worst {}
proc keep {path} {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set start [owner $from]
  set end [owner $to]
  if {$start eq "-" && $end eq "-"} {
    set keys {{- top}}
  } elseif {$start eq $end} {
    set keys [list [list $end inside]]
  } elseif {$start eq "-"} {
    set keys [list [list $end inputs]]
  } elseif {$end eq "-"} {
    set keys [list [list $start outputs]]
  } else {
    set keys [list [list $start across] [list $end across]]
  }
  set slack [get_property $path slack]
  foreach key $keys {
    if {![dict exists $::worst {*}$key] || $slack < [lindex [dict get $::worst {*}$key] 0]} {
      dict set ::worst {*}$key [list [format %.1f $slack] $from $to]
    }
  }
}

foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
  keep $path
}
step "paths classified"

# REPORT
set report [open $::env(FLAT_REPORT) w]
puts $report "flat_timing corner $corner check $check mode $mode"
puts $report "link placements [llength $partitions] cells [tcl::mathop::+ {*}[lmap {name members} $cells { llength $members }]]"
puts $report "parasitics top [expr {$top_spef eq "" ? "none" : [file tail $top_spef]}] partition [file tail $::env(FLAT_PARTITION_SPEF)]"
puts $report "annotation internal [dict get $counts internal] boundary [dict get $counts boundary] top [dict get $counts top]"
puts $report "reference [join $references { }]"
foreach partition $partitions {
  foreach class {inputs outputs inside across} {
    set found [expr {[dict exists $worst $partition $class] ? [dict get $worst $partition $class] : {none - -}}]
    puts $report "path $partition $class [join $found { }]"
  }
}
puts $report "path - top [join [expr {[dict exists $worst - top] ? [dict get $worst - top] : {none - -}}] { }]"
puts $report "end [expr {[clock seconds] - $start}] s"
close $report
step "report written to $::env(FLAT_REPORT)"
