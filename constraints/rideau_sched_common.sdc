# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# CLASSIFIER
set classifier_inputs [get_ports {cls_valid cls_data[*]}]
set classifier_outputs [get_ports {cls_ready cls_hold[*]}]
set_input_delay {*}$core_clock -max 555 $classifier_inputs
set_input_delay {*}$core_clock -min 0 $classifier_inputs
set_output_delay {*}$core_clock -max 555 $classifier_outputs
set_output_delay {*}$core_clock -min 0 $classifier_outputs

# ACM FEEDBACK
set acm_inputs [get_ports {acm_valid acm_beam[*] acm_modcod[*]}]
set_input_delay {*}$core_clock -max 445 $acm_inputs
set_input_delay {*}$core_clock -min 0 $acm_inputs

# SUPERFRAME STROBE
set_input_delay {*}$core_clock -max 390 [get_ports sf_strobe]
set_input_delay {*}$core_clock -min 0 [get_ports sf_strobe]

# GATEWAYS
set gateway_outputs [get_ports {gw*_valid gw*_data[*]}]
set gateway_credits [get_ports {gw*_credit}]
set_output_delay {*}$core_clock -max 500 $gateway_outputs
set_output_delay {*}$core_clock -min 0 $gateway_outputs
set_input_delay {*}$core_clock -max 500 $gateway_credits
set_input_delay {*}$core_clock -min 0 $gateway_credits

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_clock -max 3000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 3000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# SCAN
# The scan stitching gives the smallest clock domain, the APB flops on pclk, the last chain, so its ports go on pclk.
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_scan_input [get_ports {scan_in[15]}]
set apb_scan_output [get_ports {scan_out[15]}]
set_input_delay {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
set_input_delay {*}$apb_clock -max $scan_budget $apb_scan_input
set_input_delay {*}$apb_clock -min 0 $apb_scan_input
set_output_delay {*}$apb_clock -max $scan_budget $apb_scan_output
set_output_delay {*}$apb_clock -min 0 $apb_scan_output

# RESETS
# rst_n is asserted asynchronously and reaches only the clear pins of its reset synchronizer, so its wire is bounded to one functional core period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] ;# asynchronous, so no hold check
# presetn is asserted asynchronously and reaches only the clear pins of its synchronizer on pclk, bounded alike.
set_max_delay 1111 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn] ;# asynchronous, so no hold check

# CLOCK CROSSINGS
# APB accesses cross between pclk and clk on a request and acknowledge handshake with two-flop synchronizers, and the
# address, write data and read data are held while the request is up. So each crossing is bounded to one functional
# core period, well inside the two cycles that a synchronizer takes.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk] ;# held data behind a synchronizer, no hold check
# The same handshake, acknowledge and read data toward pclk.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk] ;# held data behind a synchronizer, no hold check
