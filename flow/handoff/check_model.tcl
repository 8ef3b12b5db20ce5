set model $::env(MODEL)
read_liberty $::env(LIBERTY)

# one instance of the model, each pin on a port of its own
read_verilog $::env(WRAPPER)
link_design ${model}_wrapper

# arcs of every port
set period $::env(PERIOD)
create_clock -name clk -period $period [get_ports clk]
if {[llength [get_ports -quiet cfg_clk]]} {
  create_clock -name cfg_clk -period [expr {2 * $period}] [get_ports cfg_clk]
}
set_propagated_clock [all_clocks]
set_input_delay 0.0 -clock clk [all_inputs -no_clocks]
set_output_delay 0.0 -clock clk [all_outputs]
check_setup -verbose
report_checks -path_delay max -group_path_count 3 -format end
