# CLOCKS
set core_period 1111
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Scan shift is off in the functional mode. The flow sets SCAN_EN_FREE so that shift paths get hold repair too.
  set_case_analysis 0 [get_ports scan_en]
}

# The scan ports carry nothing in this mode. A tenth of the period keeps them timed without driving repair.
set scan_budget 111

source constraints/rideau_sched_common.sdc
