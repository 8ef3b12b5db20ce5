set period 8.6956

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode holds both test controls low, which opens the scan muxes to D and leaves the clock gates to their enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# write_timing_model folds the driving cell into every arc, so the abstract views are written without it
if {![info exists ::writing_abstract]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# data ports
# both sides register every data port, so the top takes 40% of the period for its register and the wire to the pin,
# and the tile keeps the other 60%, less uncertainty, between the pin and its own register
set top_share [expr {0.4 * $period}]
set data_inputs [get_ports {col_data[*] col_valid prm_data[*] prm_valid coef_write coef_address[*] coef_wdata[*] pix_ready}]
set data_outputs [get_ports {col_credit prm_ready coef_rdata[*] pix_data[*] pix_valid}]
set_input_delay {*}$outside -max $top_share $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $top_share $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# scan ports
set_input_delay {*}$outside -max $top_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# rst_n
set_input_delay {*}$outside 0.0 [get_ports rst_n]
# the reset is asserted asynchronously and released through the tile's own synchronizer, so only its delay is bounded
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous reset, whose release the synchronizer retimes
set_false_path -hold -from [get_ports rst_n]
