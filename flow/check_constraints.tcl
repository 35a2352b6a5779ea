source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set failures 0

proc check {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc first_lines {text count} {
  join [lrange [split [string trim $text] "\n"] 0 [expr {$count - 1}]] " | "
}

# READ THE MODE
# The constraints are read as sign-off reads them, so the flow's own freedom for scan_en is taken away.
# Every message printed while they are read fails the check: an object that matches nothing is only a warning there.
unset -nocomplain ::env(SCAN_EN_FREE)
set sdc $::env(CHECK_SDC)
set read_error [catch {with_output_to_variable read_messages {read_sdc $sdc}} message]
if {$read_error} { set read_messages $message }
set unmatched [regexp -all -inline -line {^.*not found.*$} $read_messages]
check sdc_read [expr {!$read_error && [string is space $read_messages]}] \
  "[file tail $sdc]: [expr {$read_error ? "stopped" : "read"}], [llength [split [string trim $read_messages] "\n"]] messages [first_lines $read_messages 3]"
check sdc_objects [expr {!$read_error && ![llength $unmatched]}] \
  "[llength $unmatched] patterns that match nothing [first_lines [join $unmatched "\n"] 4]"

# COMPLETENESS
# The libraries' own warnings come with the first timing update, so timing is brought up to date before the check.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable library_messages { report_wns }
with_output_to_variable setup_messages { check_setup -verbose }
set counts [regexp -all -inline -line {^Warning: .*$} $setup_messages]
check check_setup [string is space $setup_messages] "[llength $counts] kinds of gap [first_lines [join $counts "\n"] 4]"
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set endpoints [lmap line [regexp -all -inline -line {^  \S+$} $unconstrained] { string trim $line }]
check unconstrained [string is space $unconstrained] "[llength $endpoints] unconstrained endpoints [lrange $endpoints 0 4]"

if {$failures} {
  puts "constraint check [file tail $sdc]: $failures failed"
  exit 1
}
puts "constraint check [file tail $sdc]: all passed"
