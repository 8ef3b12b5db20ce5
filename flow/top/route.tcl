source [file dirname [info script]]/setup.tcl

read_db $build/5_2_cts.odb
read_corners {slow fast}
set ::clock_tree_built 1
read_constraints
set_top_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# antenna diodes at the tiles
# The tile's abstract has no antenna areas, so check_antennas cannot see the gates behind its inputs or the
# drivers behind its outputs. Each tile input gets a diode beside its pin, and each gate that a tile output
# drives gets one beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set halo [expr {round(6 * [$block getDbUnitsPerMicron])}]
set diodes 0
proc add_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master tile_diode_$::diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "rsmp_tile"} continue
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      if {[$pin yMax] >= [[$tile getBBox] yMax]} {
        add_diode $net [$pin xMin] [expr {[[$tile getBBox] yMax] + $halo}]
      } else {
        add_diode $net [$pin xMin] [expr {[[$tile getBBox] yMin] - $halo - [$diode_master getHeight]}]
      }
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
      lassign [$gate getLocation] x y
      add_diode $net $x $y
    }
  }
}
puts "route: $diodes antenna diodes at the tiles"
# the south strip under the tiles is dense, so the legalizer may search further than its default
detailed_placement -max_displacement {1000 200}
check_placement -verbose
global_connect

# global routing
# The capacity cuts are smaller than at placement, because the SRAM supply vias leave Metal5 over each feeder
# SRAM a fraction of its tracks and the feeder nets cross there. Some overflow remains over the west SRAM of
# feeder 0 after 30 rounds, so it is left to the detailed router.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# Clock nets run on Metal4 and Metal5, which are least used. On the crowded lower layers the global router
# detoured a tree net of the west column by about 2 mm, and its registers saw 1.5 ns of skew.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
pin_access
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/5_3_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_3_global_route

# repair against the routed estimate
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100
global_route -start_incremental
split_wide_nets SIGNAL sg13g2_buf_2
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_congestion_timing.rpt

estimate_parasitics -global_routing
report_stage 5_3_global_route_repaired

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
report_design_area

write_db $build/5_3_route.odb

write_parasitics 5_3_route
report_stage 5_3_route
