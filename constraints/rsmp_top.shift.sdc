set period 40.0
set budget [expr {0.4 * $period}]

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register interface clock
# The chip bypasses the divider in test mode, so cfg_clk shifts with clk at the same period and phase.
create_clock -name cfg_clk -period $period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.26 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode opens every clock gate and selects the scan path of every flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# port groups
set core_inputs [get_ports {ref_data* ref_sof ref_valid ofs_data* ofs_sof ofs_valid pix_ready rst_n}]
set core_outputs [get_ports {ref_ready ofs_ready pix_data* pix_valid*}]
set cfg_inputs [get_ports {cfg_awaddr* cfg_awvalid cfg_wdata* cfg_wstrb* cfg_wvalid cfg_bready cfg_araddr* cfg_arvalid cfg_rready cfg_rst_n}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bresp* cfg_bvalid cfg_arready cfg_rdata* cfg_rresp* cfg_rvalid}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival cfg_clk]

# core clock ports
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# register interface ports
set_input_delay {*}$register -max $budget $cfg_inputs
set_input_delay {*}$register -min 0.0 $cfg_inputs
set_output_delay {*}$register -max $budget $cfg_outputs
set_output_delay {*}$register -min 0.0 $cfg_outputs

# Both resets drive the flops directly in shift, with the synchronizers bypassed, and the tester
# holds them inactive. Each port is bounded to one period, input delay included.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# an asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# test controls and scan chains
set_input_delay {*}$core -max $budget [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max $budget $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$register -max $budget [get_ports {scan_in[2]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$register -max $budget [get_ports {scan_out[2]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[2]}]
