set clk_period 8.6956
set cfg_period [expr {2 * $clk_period}]

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register interface clock
# cfg_clk is clk divided by two outside the block, with rising edges aligned at the pins, so both
# clocks start at 0 and every crossing between them is timed as an ordinary synchronous path.
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 $clk_period] [get_ports cfg_clk]
set_clock_uncertainty -setup 0.26 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode holds the scan enable and the test mode low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port groups
set ref_inputs [get_ports {ref_data* ref_sof ref_valid}]
set ofs_inputs [get_ports {ofs_data* ofs_sof ofs_valid}]
set cfg_inputs [get_ports {cfg_awaddr* cfg_awvalid cfg_wdata* cfg_wstrb* cfg_wvalid cfg_bready cfg_araddr* cfg_arvalid cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bresp* cfg_bvalid cfg_arready cfg_rdata* cfg_rresp* cfg_rvalid}]
set pix_outputs [get_ports {pix_data* pix_valid*}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.050 [get_ports ofs_ready]
set_load 0.020 $cfg_outputs

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival cfg_clk]

# reference stream
set_input_delay {*}$core -max 3.5 $ref_inputs
set_input_delay {*}$core -min 0.0 $ref_inputs
set_output_delay {*}$core -max 3.5 [get_ports ref_ready]
set_output_delay {*}$core -min 0.0 [get_ports ref_ready]

# offset stream
set_input_delay {*}$core -max 4.7 $ofs_inputs
set_input_delay {*}$core -min 0.0 $ofs_inputs
set_output_delay {*}$core -max 4.7 [get_ports ofs_ready]
set_output_delay {*}$core -min 0.0 [get_ports ofs_ready]

# register interface
set_input_delay {*}$register -max 8.7 $cfg_inputs
set_input_delay {*}$register -min 0.0 $cfg_inputs
set_output_delay {*}$register -max 8.7 $cfg_outputs
set_output_delay {*}$register -min 0.0 $cfg_outputs

# pixel stream
set_input_delay {*}$core -max 3.9 [get_ports pix_ready]
set_input_delay {*}$core -min 0.0 [get_ports pix_ready]
set_output_delay {*}$core -max 3.9 $pix_outputs
set_output_delay {*}$core -min 0.0 $pix_outputs

# resets
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$register -max 8.7 [get_ports cfg_rst_n]
set_input_delay {*}$register -min 0.0 [get_ports cfg_rst_n]

# Both resets assert asynchronously and are released through synchronizers. Each port is bounded
# to one period of its own clock, input delay included, instead of recovery and removal. The input
# delay counts from the mean clock arrival at the registers, which -ignore_clock_latency leaves in the
# arrival, so the bound counts from that mean too: a release reaches every synchronizer within one
# period of the edge at the registers after the one that launched it. Before the clock tree the mean
# is 0. With two corners loaded, as in the flow's repair, the slow corner's mean serves both.
proc reset_bound {clock period} {
  if {[catch {mean_clock_arrival $clock} mean]} {
    set mean [mean_clock_arrival $clock slow]
  }
  return [expr {$period + $mean}]
}
set_max_delay [reset_bound clk $clk_period] -ignore_clock_latency -from [get_ports rst_n]
set_max_delay [reset_bound cfg_clk $cfg_period] -ignore_clock_latency -from [get_ports cfg_rst_n]
# an asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# test controls and scan chains
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$register -max [expr {0.4 * $cfg_period}] [get_ports {scan_in[2]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$register -max [expr {0.4 * $cfg_period}] [get_ports {scan_out[2]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[2]}]
