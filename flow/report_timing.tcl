# DESIGN AT ONE STAGE
# Both corners, the level's own constraints, wires estimated from the placement.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
# The functional mode, as sign-off holds it, with scan_en at 0.
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SUMMARY
foreach corner $::env(CORNERS) {
  puts "corner $corner: setup wns [format %.1f [sta::worst_slack -max -scene $corner]] ps, tns [format %.1f [sta::total_negative_slack -max -scene $corner]] ps, hold wns [format %.1f [sta::worst_slack -min -scene $corner]] ps"
}

# WORST PATHS
# One path for each of the worst endpoints, with its start, end and number of cell stages.
set paths [find_timing_paths -path_delay max -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set stages [expr {[llength [$path points]] / 2 - 1}]
  puts [format "%8.1f ps  %3d stages  %s -> %s" [sta::time_sta_ui [$path slack]] $stages \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
