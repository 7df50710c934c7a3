# clocks
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# scan shift and the test bypasses of resets and clock gates stay off in operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# sample stream
set sample_inputs [get_ports {sample_tdata[*] sample_tvalid sample_tlast sample_tuser}]
set_input_delay {*}$core_clock -max 2.5 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs
set_output_delay {*}$core_clock -max 2.8 [get_ports sample_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports sample_tready]

# result stream
set result_outputs [get_ports {result_tdata[*] result_tvalid result_tlast}]
set_output_delay {*}$core_clock -max 2.8 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs
set_input_delay {*}$core_clock -max 2.5 [get_ports result_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports result_tready]

# sram bist
set bist_inputs [get_ports {bist_enable bist_select[*] bist_addr[*] bist_wdata[*] bist_mask[*] bist_write bist_read}]
set_input_delay {*}$core_clock -max 2.5 $bist_inputs
set_input_delay {*}$core_clock -min 0.0 $bist_inputs
set_output_delay {*}$core_clock -max 2.8 [get_ports {bist_rdata[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {bist_rdata[*]}]

# pass-through
set pass_inputs [get_ports {pass_in_data[*] pass_in_valid}]
set pass_outputs [get_ports {pass_out_data[*] pass_out_valid}]
set_input_delay {*}$core_clock -max 3.4 $pass_inputs
set_input_delay {*}$core_clock -min 0.0 $pass_inputs
set_output_delay {*}$core_clock -max 3.1 $pass_outputs
set_output_delay {*}$core_clock -min 0.0 $pass_outputs

# scan chains 0 to 14 on clk
set_input_delay {*}$core_clock -max 2.5 [get_ports {scan_in[14:0]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[14:0]}]
set_output_delay {*}$core_clock -max 2.8 [get_ports {scan_out[14:0]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[14:0]}]

# scan chain 15 on pclk
set_input_delay {*}$apb_clock -max 2.5 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 2.8 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[15]}]

# apb
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max 8.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# resets
# both resets assert asynchronously and are released through reset synchronizers,
# so their paths get a bound of one period of their own clock and no hold check
set_max_delay 6.25 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports preset_n]
set_false_path -hold -from [get_ports preset_n]

# apb crossing
# request and acknowledge levels cross through two-flop synchronizers and the
# address, data and read word are held stable while they do, so every path
# between the clocks is bounded by one core period with no hold check
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
