source [file dirname [info script]]/../top/setup.tcl
source [file dirname [info script]]/../top/spef_names.tcl

read_db $build/eco_1_edit.odb
read_corners {slow fast}
set ::clock_tree_built 1
set_top_layers
set block [ord::get_db_block]

source [file dirname [info script]]/routing.tcl

# routing of the touched nets
# The database holds no global routes, so the whole design gets them with the routing stage's settings, and only
# the touched nets lose their wires. The detailed router then routes them into the existing wires.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -allow_congestion -congestion_report_file $build/eco_congestion_start.rpt
global_route -start_incremental
global_connect
set file [open $build/eco_touched.txt]
set touched [lmap name [split [string trim [read $file]] \n] {$block findNet $name}]
close $file
destroy_wires $touched
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_congestion.rpt
detailed_route -output_drc $build/eco_route_drc.rpt -verbose 1
if {[detailed_route_num_drvs] > 0} {
  error "eco: [detailed_route_num_drvs] routing violations left"
}
write_db $build/eco_2_detail.odb

# antennas
guard_antennas eco_2_route
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
puts "eco: $diodes antenna diodes added"

rename_nets_apart
drop_access_points
write_db $build/eco_2_route.odb
write_parasitics eco_2_route
read_constraints
report_stage eco_2_route
report_endpoints $build eco_2_route
