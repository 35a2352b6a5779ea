# CLOCKS
set core_period 1111
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Scan shift is off in the functional mode. The flow sets SCAN_EN_FREE so that shift paths get hold repair too.
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/sched_part_common.sdc
