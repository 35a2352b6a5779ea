set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Slow corner only. The first file sets the units (ps, fF), so the standard cells come before the SRAM views.
read_liberty -dont_use $::env(SYNTH_DONT_USE_CELLS) {*}$::env(SLOW_LIB_FILES)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_design_rules -keep_tap_names

# Leakage weighs on the choice of threshold, which holds SLVT well under a quarter of the cells.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# DESIGN
# Hardened partitions stay instances, timed by their views among the libraries.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $module }
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$::env(VERILOG_FILES)

# Registers keep their names, polarity and twins, so that every later check pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# CLOCK GATES
# A level that names a gate cell gets a gate for each group of registers that share an enable. Its test enable
# is tied low here, and the flow puts it on scan_en.
if {[info exists ::env(SYNTH_CLOCK_GATE)]} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)
}

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/1_2_stages
write_netlist $results/1_2_yosys.v
write_register_record $results/1_2_registers.tsv
file copy -force $::env(SDC_FILE) $results/1_2_yosys.sdc

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_stat.txt
report_design_area >> $reports/synth_stat.txt
report_checks -path_count 10 -group_path_count 10 > $reports/synth_paths.txt
report_wns > $reports/synth_wns.txt
report_tns >> $reports/synth_wns.txt
