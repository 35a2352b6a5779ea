# CLOCKS
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# Scan shift holds scan_en high for the whole test.
set_case_analysis 1 [get_ports scan_en]

set scan_budget 2000

source constraints/rideau_sched_common.sdc
