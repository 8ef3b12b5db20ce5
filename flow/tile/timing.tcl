source $::env(FLOW_DIR)/common/port_budgets.tcl
record_port_delays
read_sdc $::env(SDC)
stop_recording_port_delays
if {[llength [sta::scenes]] > 1} {
  apply_port_budgets fast slow
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

# test controls
# the flow times test_mode and scan_en as ordinary inputs at the functional period, so that repair buffers the scan
# enable and the reset bypass, and shift paths get hold repair, while sign-off holds them by case analysis in each mode
unset_case_analysis [get_ports {test_mode scan_en}]
set_input_delay -clock clk [expr {0.4 * [get_property [get_clocks clk] period]}] [get_ports {test_mode scan_en}]
