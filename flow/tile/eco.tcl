source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/tile/report.tcl
source $::env(FLOW_DIR)/tile/parasitics.tcl

set build $::env(BUILD_DIR)
read_db $build/5_3_route.odb
set ::clock_tree_built 1
# the SDC comes after the parasitics, because at_mean_arrival picks its reference register from the arrivals
read_corners $build/5_3_route
source $::env(FLOW_DIR)/tile/timing.tcl
report_stage 5_4_eco_start
set block [ord::get_db_block]

proc cell_list {} {
  lmap inst [$::block getInsts] {list [$inst getName] [[$inst getMaster] getName]}
}
set cells_before [cell_list]

# timing repair
# the parasitics come from the route stage, because an extraction in this session rewrites the wires into a form that
# the detailed router refuses (DRT-1010). The resizer estimates the nets that it changes from global routes, so the
# design is routed globally once more
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
pin_access
global_route -congestion_report_file $build/5_4_congestion_start.rpt
global_route -start_incremental

# setup is repaired by sizing and pin swaps alone, since a buffering move on a routed net stops the resizer (RSZ-0074).
# repair_design is left out, because the only fanout over 8 after routing is on nets with an antenna diode, which the
# limit does not count
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -sequence "sizeup,swap"
repair_timing -hold -hold_margin 0.03

# clock branches with a slow edge
# Sign-off holds every register clock pin to 150 ps at the typical corner, about 0.23 ns at the slow corner here. A
# tree net can still span most of the tile's height, as one with six flops from y = 70 to 940 um did in run T13
# (158 ps typical), so the driver of any clock net over 0.20 ns at the slow corner is upsized.
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_16]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] eq $strong_buffer} continue
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > 0.20} {
    puts [format "eco: %s upsized, clock slew %.3f ns at the slow corner" [[$driver getInst] getName] $worst]
    [$driver getInst] swapMaster $strong_buffer
  }
}

if {[cell_list] ne $cells_before} {
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/5_4_congestion.rpt
  detailed_route -output_drc $build/5_4_eco_drc.rpt -verbose 1
  check_antennas -report_file $build/5_4_antennas.rpt
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
} else {
  puts "eco: no cell added or resized"
}

# access points are numbered in thread order, as in the route stage
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}
write_db $build/5_4_eco.odb
