# SCAN FLOPS AND THEIR PLACES
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
if {[llength $flops] < $chain_count} { error "scan: [llength $flops] scan flops for $chain_count chains" }

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flop that a flop's QN feeds alone, straight or through one inverter or buffer, follows it in the chain.
# A synchronizer's first stage is then never the end of a chain.
proc follower {flop} {
  set net [[$flop findITerm QN] getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength [$net getBTerms]] || [llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} { return $inst }
    if {![regexp {^(INV|BUF)x} $master]} { return "" }
    set net [[$inst findITerm Y] getNet]
  }
  return ""
}

# STRINGS
set next {}
set has_leader {}
foreach flop $flops {
  set follower [follower $flop]
  if {$follower ne "" && ![dict exists $has_leader $follower]} {
    dict set next $flop $follower
    dict set has_leader $follower 1
  }
}
# Strings start at flops that follow none; a ring of flops that all follow one another is cut where it is met.
set strings {}
set taken {}
foreach pass {heads rings} {
  foreach flop $flops {
    if {[dict exists $taken $flop] || ($pass eq "heads" && [dict exists $has_leader $flop])} continue
    set string [list $flop]
    dict set taken $flop 1
    while {[dict exists $next [lindex $string end]] && ![dict exists $taken [dict get $next [lindex $string end]]]} {
      lappend string [dict get $next [lindex $string end]]
      dict set taken [lindex $string end] 1
    }
    lassign [centre $flop] x y
    lappend strings [list $x $y $string]
  }
}

# CLOCK DOMAINS
# A chain holds flops of one clock port only, so that no shift path crosses between asynchronous clocks.
# The clock gates and buffers on the way to the port belong to its domain.
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set source ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set source [$iterm getInst] } }
    if {$source eq ""} break
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINVDC)x} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: no clock port found for [$flop getName]"
}

set by_clock {}
foreach string $strings {
  dict lappend by_clock [clock_source [lindex $string 2 0]] $string
}

# Domains go from the largest to the smallest, so the smallest takes the last chains.
set sizes {}
dict for {domain members} $by_clock { lappend sizes [list [llength $members] $domain] }
set domains {}
foreach entry [lsort -integer -decreasing -index 0 $sizes] {
  dict set domains [lindex $entry 1] [dict get $by_clock [lindex $entry 1]]
}
set flop_count [llength $flops]
set domain_chains {}
dict for {domain members} $domains {
  set size [tcl::mathop::+ {*}[lmap string $members { llength [lindex $string 2] }]]
  dict set domain_chains $domain [expr {max(1, round(double($size) * $chain_count / $flop_count))}]
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_chains] 0]
dict incr domain_chains $largest [expr {$chain_count - [tcl::mathop::+ {*}[dict values $domain_chains]]}]
puts "scan: chains by clock [join [lmap {domain chains} $domain_chains { format "%s %d" $domain $chains }] {, }]"

# CHAINS BY LOCATION
# Each domain's flops fall in bands of equal count from north to south. A band is walked in four strips,
# away from its scan ports and back, so that its chain starts and ends on the side where they are.
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]

proc centre_of_box {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_x {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || ![llength [$port getBPins]]} { error "scan: no placed port $name" }
  return [lindex [centre_of_box [$port getBBox]] 0]
}

set bands {}
dict for {domain members} $domains {
  set band_count [dict get $domain_chains $domain]
  set size [tcl::mathop::+ {*}[lmap string $members { llength [lindex $string 2] }]]
  set per_band [expr {double($size) / $band_count}]
  set domain_bands [lrepeat $band_count {}]
  set count 0
  foreach string [lsort -integer -decreasing -index 1 $members] {
    set band [expr {min($band_count - 1, int($count / $per_band))}]
    lset domain_bands $band [concat [lindex $domain_bands $band] [list $string]]
    incr count [llength [lindex $string 2]]
  }
  lappend bands {*}$domain_bands
}

set strip_count 4
set chains {}
set index $first_chain
foreach band $bands {
  set xs [lmap string $band { lindex $string 0 }]
  set ys [lmap string $band { lindex $string 1 }]
  set high [tcl::mathfunc::max {*}$ys]
  set low [tcl::mathfunc::min {*}$ys]
  set middle [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set ports_east [expr {[port_x scan_in\[$index\]] > $middle}]
  set strip_height [expr {max(1, ($high - $low + 1) / double($strip_count))}]
  set strips [lrepeat $strip_count {}]
  foreach string $band {
    set strip [expr {min($strip_count - 1, int(($high - [lindex $string 1]) / $strip_height))}]
    lset strips $strip [concat [lindex $strips $strip] [list $string]]
  }
  set chain {}
  for {set strip 0} {$strip < $strip_count} {incr strip} {
    set away [expr {$strip % 2 == 0}]
    set order [expr {$away == $ports_east ? "-decreasing" : "-increasing"}]
    foreach string [lsort -integer $order -index 0 [lindex $strips $strip]] {
      lappend chain {*}[lindex $string 2]
    }
  }
  lappend chains $chain
  incr index
}

# STITCH
# Each flop's SI takes the QN of the one before it, so every link inverts.
# A port buffer that placement put in stays, and the tie cells that synthesis gave the scan outputs go.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan: no port $name" }
  if {[$port getNet] eq "NULL"} { $port connect [odb::dbNet_create $block $name] }
  return [$port getNet]
}

proc chain_head {name} {
  set net [port_net $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} { set buffer [[lindex $loads 0] getInst] }
  if {[llength $loads] == 1 && [regexp {^BUFx} [[$buffer getMaster] getName]]} {
    set output [$buffer findITerm Y]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create [ord::get_db_block] ${name}_buffered] }
    return [$output getNet]
  }
  return $net
}

proc drive_port {name net} {
  set block [ord::get_db_block]
  set target [port_net $name]
  set source [driver $target]
  set buffered [expr {$source ne "" && [regexp {^BUFx} [[[$source getInst] getMaster] getName]]}]
  if {$buffered} {
    set input [[$source getInst] findITerm A]
    set target [$input getNet]
    set source [driver $target]
  }
  if {$source ne ""} {
    if {![string match TIE* [[[$source getInst] getMaster] getName]]} {
      error "scan: $name is driven by [[$source getInst] getName]"
    }
    odb::dbInst_destroy [$source getInst]
  }
  if {$buffered} {
    $input disconnect
    if {![llength [$target getITerms]] && ![llength [$target getBTerms]]} { odb::dbNet_destroy $target }
    $input connect $net
    return
  }

  # A tied output got no port buffer in placement. One is put at its pin, so that the port never meets the
  # last flop of the chain directly, and detailed placement makes its place legal.
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  if {$master eq "NULL"} { error "scan: no cell $::env(SCAN_PORT_BUFFER)" }
  set buffer [odb::dbInst_create $block $master [string map {[ _ ] {}} $name]_port_buffer]
  set core [$block getCoreArea]
  lassign [centre_of_box [[$block findBTerm $name] getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $target
  [$buffer findITerm A] connect $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index $first_chain
foreach chain $chains {
  set previous [chain_head scan_in\[$index\]]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block [$flop getName]_scan] }
    set previous [$output getNet]
  }
  drive_port scan_out\[$index\] $previous
  puts $report "$index [llength $chain] [join [lmap flop $chain { $flop getName }]]"
  incr index
}
close $report
global_connect
puts "scan: [llength $chains] chains of [join [lmap chain $chains { llength $chain }] {, }] flops"
