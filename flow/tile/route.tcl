source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/tile/report.tcl
source $::env(FLOW_DIR)/tile/parasitics.tcl

set build $::env(BUILD_DIR)
read_db $build/5_2_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/tile/timing.tcl

# global routing
# Metal2 carries most of the pin access, so its capacity is cut hardest to keep detailed routing short. The tile has
# no Metal5, so Metal3 and Metal4 keep nearly all of theirs
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
pin_access
global_route -congestion_report_file $build/5_3_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_3_global_route

# repair against the routed estimate
# nets are held to 30% of the cell slew limit (0.75 ns), because long nets from weak gates passed the limit here and
# then missed it after extraction (2.8 ns on a clock-gate enable) or cost the line setup path 0.8 ns in one gate
repair_design -slew_margin 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_3_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_3_congestion_timing.rpt

estimate_parasitics -global_routing
report_stage 5_3_global_route_repaired

# antenna diodes at the inputs
# The clock input's diode, fixed beside its pin at placement, joins the clock net now that the tree is built. Any
# gate behind an input that has no diode of its own within 10 um, such as the clock's root buffer, gets one beside
# it, after the repairs (the input buffers got theirs before placement).
# The input nets are kept from buffering, and a net kept so takes no new pin, so each is released for the connection.
source $::env(FLOW_DIR)/common/diodes.tcl
global_route -start_incremental
set kept [lmap net [input_port_nets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
foreach net $kept { $net setDoNotTouch 0 }
connect_clock_pin_diodes
set input_diodes [diodes_beside_gates input_diode [inputs_without_diode [input_port_nets] 10.0]]
foreach net $kept { $net setDoNotTouch 1 }
legalize_diodes $input_diodes
global_route -end_incremental -congestion_report_file $build/5_3_congestion_diodes.rpt
diode_distance $input_diodes 30.0 "added beside the gates of the tile's inputs"

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# detailed routing
detailed_route -output_drc $build/5_3_route_drc.rpt -output_maze $build/5_3_maze.log -drc_report_iter_step 5 -verbose 1

# antennas that only the final wires show
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  global_connect
  detailed_route -output_drc $build/5_3_route_drc.rpt -verbose 1
}
check_antennas -report_file $build/5_3_antennas.rpt

if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}

# the access points are removed before the write, because the router numbers those of late pin access in thread
# order and the database would differ from run to run. The repair stage computes them again
foreach access_point [[ord::get_db_block] getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}
write_db $build/5_3_route.odb

# extracted timing
# extraction rewrites the session's wires and drops the router's patches, so it comes after the database is written
extract_corners $build/5_3_route
read_corners $build/5_3_route
report_stage 5_3_route
