read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# SYNTHESIZED INSTANCES
# Instance names of the synthesized netlist, without the escape of Verilog names.
if {![file readable $::env(CHECK_NETLIST)]} { error "cell classes: no netlist $::env(CHECK_NETLIST)" }
set handle [open $::env(CHECK_NETLIST)]
set text [read $handle]
close $handle
set synthesized {}
foreach {- master name} [regexp -all -inline -line {^\s+([A-Za-z_][\w$]*)\s+(\S+)\s+\($} $text] {
  dict set synthesized [string map {\\ {}} $name] $master
}
if {![dict size $synthesized]} { error "cell classes: no instance in $::env(CHECK_NETLIST)" }
set synthesized_blocks 0
dict for {name master} $synthesized {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "cell classes: no master $master for $name of the netlist" }
  if {[$cell isBlock]} { incr synthesized_blocks }
}

# CLASSES
# Each rule gives a class, its group and a test on the instance's name and master. Names are the ones that the
# flow's steps and our hooks give: the taps and end caps of the tap step, the port buffers of placement and of the
# top's placement hook, the scan output buffers of the scan hook, the tree's buffers and the SRAM clock buffers of
# the partition's clock tree hook, and the resizer's repair and hold buffers. Tie cells are counted by master,
# since repair puts them in anew under the names of their loads.
set rules {
  {synthesis logic}      synthesis {[dict exists $synthesized $name] && ![regexp {^(TIE|ICG)} $master] && !$is_block}
  {clock gates}          synthesis {[dict exists $synthesized $name] && [regexp {^ICG} $master]}
  {tie cells}            added     {[regexp {^TIE(HI|LO)x} $master]}
  {taps}                 added     {[regexp {^TAP_TAPCELL_ROW_} $name] && [regexp {^TAPCELL} $master]}
  {end caps}             added     {[regexp {^PHY_EDGE_ROW_} $name] && [regexp {^TAPCELL} $master]}
  {port buffers}         added     {[regexp {^(input|output|input_port_buffer)[0-9]+$} $name]}
  {scan port buffers}    added     {[regexp {^scan_out_[0-9]+_port_buffer$} $name]}
  {clock tree buffers}   added     {[regexp {^clkbuf_} $name] && [regexp {^BUFx} $master]}
  {SRAM clock buffers}   added     {[regexp {_[rw]?clk_buffer$} $name] && [regexp {^BUFx} $master]}
  {repair, rebuffer}     added     {[regexp {^rebuffer[0-9]+$} $name]}
  {repair, load slew}    added     {[regexp {^load_slew[0-9]+$} $name]}
  {repair, max length}   added     {[regexp {^max_length[0-9]+$} $name]}
  {repair, other}        added     {[regexp {^(split|wire|max_cap|fanout|clone)[0-9]+$} $name]}
  {hold cells}           added     {[regexp {^hold[0-9]+$} $name]}
  {fillers}              fill      {[regexp {^FILLER_[0-9]+_[0-9]+$} $name] && [regexp {^FILLER} $master]}
  {decaps}               fill      {[regexp {^FILLER_[0-9]+_[0-9]+$} $name] && [regexp {^DECAP} $master]}
  {macros and blocks}    block     {$is_block}
}
set counts {}
set groups {}
foreach {class group test} $rules {
  dict set counts $class 0
  dict set groups $class $group
}

# Every instance must meet exactly one rule.
set faults {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set is_block [[$inst getMaster] isBlock]
  set matches {}
  foreach {class group test} $rules {
    if $test { lappend matches $class }
  }
  if {[llength $matches] == 1} {
    dict incr counts [lindex $matches 0]
  } elseif {[llength $faults] < 20} {
    lappend faults "$name ($master): [expr {[llength $matches] ? "in [join $matches {, }]" : "in no class"}]"
  } else {
    lappend faults more
  }
}
if {[llength $faults]} {
  error "cell classes: [llength $faults] instances not in exactly one class: [join [lsort -unique $faults] {; }]"
}

# Synthesized instances that the layout no longer has
set present {}
foreach inst [$block getInsts] { dict set present [string map {\\ {}} [$inst getName]] 1 }
set gone {}
dict for {name master} $synthesized {
  if {![dict exists $present $name]} { dict incr gone [regsub {x[0-9p]+(f)?_ASAP7_75t_\w+$} $master {}] }
}

# REPORT
set report [open $::env(CHECK_REPORT) w]
puts $report "cell_classes design [$block getName] database [file tail $::env(CHECK_ODB)] netlist [file tail $::env(CHECK_NETLIST)]"
puts $report "synthesized [expr {[dict size $synthesized] - $synthesized_blocks}] blocks $synthesized_blocks gone [lsort -stride 2 $gone]"
foreach {class group test} $rules {
  puts $report "class $group [dict get $counts $class] $class"
}
puts $report "end"
close $report
puts "cell classes: [llength [$block getInsts]] instances of [$block getName] in [llength [dict keys $counts]] classes, report $::env(CHECK_REPORT)"
