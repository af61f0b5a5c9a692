# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift mode
# every flop takes its scan input and every clock gate is held open while shifting
set_case_analysis 1 [get_ports scan_en]
# the tester drives the resets directly, past their synchronizers
set_case_analysis 1 [get_ports test_mode]
# both resets stay released while the chains shift, or the flops would hold their reset value
set_case_analysis 1 [get_ports {rst_n presetn}]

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

# tester ports on clk, with the fifteen clk chains
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {rst_n syn_valid syn_data[*] syn_round[*] cor_ready ft_in_valid ft_in_tag[*] ft_in_data[*]
  scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {syn_ready cor_valid cor_flip[*] cor_round[*] ft_out_valid ft_out_tag[*] ft_out_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 2000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 2000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# tester ports on pclk, with the pclk chain
set outside [at_mean_arrival pclk]
set pclk_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[15]}]
set_input_delay {*}$outside -max 2000 $pclk_inputs
set_input_delay {*}$outside -min 0 $pclk_inputs
set_output_delay {*}$outside -max 2000 $pclk_outputs
set_output_delay {*}$outside -min 0 $pclk_outputs
