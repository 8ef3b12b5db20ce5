source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/tile/report.tcl

set build $::env(BUILD_DIR)
read_db $build/5_3_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/tile/timing.tcl
read_spef $build/5_3_route.spef
set block [ord::get_db_block]

proc cell_list {} {
  lmap inst [$::block getInsts] {list [$inst getName] [[$inst getMaster] getName]}
}
set cells_before [cell_list]

# timing repair
# the resizer times untouched nets by the extracted parasitics and estimates the ones that it changes from global
# routes; repair_design is left out, because the only fanout over 8 after routing is on nets that carry an antenna
# diode, which the limit does not count
global_route -start_incremental
repair_timing -setup -hold -setup_margin 0.02 -hold_margin 0.03 -repair_tns 100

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

write_db $build/5_4_eco.odb
