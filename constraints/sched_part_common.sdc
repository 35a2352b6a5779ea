# Every port has a flop at the pin on both sides. The shares were set once more from flat timing: the top's side
# of an input took up to 64% of the period (its grant flops for the north pairs sit toward the allocator), and
# of an output up to 66%, while the partition's side took under 200 ps either way.
set input_arrival_share 0.65
set output_leave_share 0.30

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views have a typical corner only, so their delays take 10% each way and their checks 10% more.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# DRIVERS AND LOADS
# The top drives each input from a flop and the clock from its tree. The views for the top are written without
# the drivers (VIEWS_WITHOUT_DRIVERS), since the timing model would count the clock's driver into every arc.
if {![info exists ::env(VIEWS_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set partition_inputs [all_inputs -no_clocks]
set partition_outputs [all_outputs]
set_input_delay {*}$core_clock -max [expr {$input_arrival_share * $core_period}] $partition_inputs
set_input_delay {*}$core_clock -min 0 $partition_inputs
set_output_delay {*}$core_clock -max [expr {(1.0 - $output_leave_share) * $core_period}] $partition_outputs
set_output_delay {*}$core_clock -min 0 $partition_outputs
