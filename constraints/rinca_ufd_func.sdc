# clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan shift is off in functional mode, so the clock gates pass their enables and the flops take D
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are only bypassed in test, so functional resets leave them on their last stage
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the srams have a typical view only, so they carry twice the ocv derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# syndrome input
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 [get_ports {syn_valid syn_data[*] syn_round[*]}]
set_input_delay {*}$outside -min 0 [get_ports {syn_valid syn_data[*] syn_round[*]}]
set_output_delay {*}$outside -max 500 [get_ports syn_ready]
set_output_delay {*}$outside -min 0 [get_ports syn_ready]

# correction output
set_input_delay {*}$outside -max 445 [get_ports cor_ready]
set_input_delay {*}$outside -min 0 [get_ports cor_ready]
set_output_delay {*}$outside -max 445 [get_ports {cor_valid cor_flip[*] cor_round[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cor_valid cor_flip[*] cor_round[*]}]

# feedthrough
set_input_delay {*}$outside -max 390 [get_ports {ft_in_valid ft_in_tag[*] ft_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ft_in_valid ft_in_tag[*] ft_in_data[*]}]
set_output_delay {*}$outside -max 390 [get_ports {ft_out_valid ft_out_tag[*] ft_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ft_out_valid ft_out_tag[*] ft_out_data[*]}]

# scan ports of the clk chains
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 556 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 556 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
# scan_out is driven by the last flop of each chain and carries no function outside shift
set_false_path -to $scan_outputs

# register access
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

# scan ports of the pclk chain
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]
# scan_out is driven by the last flop of each chain and carries no function outside shift
set_false_path -to [get_ports {scan_out[15]}]

# resets
# the input delays give the asynchronous resets a launch edge, and the bounds below replace their setup check
set outside [at_mean_arrival clk]
set_input_delay {*}$outside 0 [get_ports rst_n]
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside 0 [get_ports presetn]
# rst_n is asynchronous and reaches only its two-flop synchronizer, which gets one clk period
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer's second stage decides the release, so the raw reset has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and reaches only its two-flop synchronizer, bounded like rst_n
set_max_delay 1111 -ignore_clock_latency -from [get_ports presetn]
# the synchronizer's second stage decides the release, so the raw reset has no hold requirement
set_false_path -hold -from [get_ports presetn]
