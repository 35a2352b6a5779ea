# LEVEL
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

# Parasitics of the level, and of each partition instance below it
foreach {instance spef} $::env(POWER_SPEF) {
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# WINDOWS
foreach {window activity} $::env(POWER_ACTIVITY) {
  read_saif -scope $::env(POWER_SCOPE) $activity
  puts "POWER WINDOW $window"
  report_activity_annotation
  report_power -digits 6
}
