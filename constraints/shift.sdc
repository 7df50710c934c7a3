# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode
# scan shift is on and test mode bypasses the reset synchronizers and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# tester budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# scan chains 0 to 14 on clk
set_input_delay {*}$core_clock -max 10.0 [get_ports {scan_in[14:0]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[14:0]}]
set_output_delay {*}$core_clock -max 10.0 [get_ports {scan_out[14:0]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[14:0]}]

# scan chain 15 on pclk
set_input_delay {*}$apb_clock -max 10.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[15]}]

# functional ports on clk
set core_inputs [get_ports {sample_tdata[*] sample_tvalid sample_tlast sample_tuser result_tready bist_enable bist_select[*] bist_addr[*] bist_wdata[*] bist_mask[*] bist_write bist_read pass_in_data[*] pass_in_valid}]
set core_outputs [get_ports {sample_tready result_tdata[*] result_tvalid result_tlast bist_rdata[*] pass_out_data[*] pass_out_valid}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# apb
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# resets
# in test mode both resets drive the register resets directly, past the synchronizers,
# and the tester holds them through shift, so they get a bound of one shift period
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports preset_n]
set_false_path -hold -from [get_ports preset_n]

# apb crossing
# the bridge logic between the clocks stays asynchronous in test mode, and no chain
# changes clock, so the paths between them keep a bound of one shift period
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
