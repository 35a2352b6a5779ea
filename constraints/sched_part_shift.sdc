# CLOCKS
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift holds scan_en high for the whole test.
set_case_analysis 1 [get_ports scan_en]

source constraints/sched_part_common.sdc
