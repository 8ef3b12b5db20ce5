source $::env(FLOW_DIR)/common/openroad.tcl

set build $::env(BUILD_DIR)
read_db $build/4_1_global_place.odb
source $::env(FLOW_DIR)/tile/timing.tcl

# spare islands
# The islands lie on a staggered grid of rows of four and five over the core, so that no cell lies more than 150 um
# from one (the reach check). The utilization is reported without and with them.
source $::env(FLOW_DIR)/common/spares.tcl
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set island_points {}
foreach {row count} {0 4 1 5 2 4 3 5 4 4} {
  set y [expr {([$core yMin] + ($row + 0.5) * [$core dy] / 5.0) / $dbu}]
  for {set column 0} {$column < $count} {incr column} {
    lappend island_points [list [expr {([$core xMin] + ($column + 0.5) * [$core dx] / double($count)) / $dbu}] $y]
  }
}
if {[info exists ::env(SPARE_ISLANDS)]} {
  set island_points [lmap index $::env(SPARE_ISLANDS) {lindex $island_points $index}]
}
puts "utilization without spares:"
report_design_area
insert_spare_islands $island_points
puts "utilization with spares:"
report_design_area

# electrical repair
estimate_parasitics -placement
repair_design

# legalization
detailed_placement

# setup repair, which also rebuilds the buf_1 fanout chains that electrical repair leaves on select lines
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
detailed_placement
# optimize_mirroring is left out because its result depends on memory order, which gave two outcomes at 8 threads
# in the clock tree stage
check_placement -verbose

# reports at the slow corner
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/4_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/4_place_hold.rpt

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
puts "cells: [llength [$block getInsts]]"
dict for {master count} [lsort -stride 2 $masters] {
  puts [format "  %-20s %6d" $master $count]
}

# new buffers join the supply nets by the rules stored with the grid
global_connect

write_db $build/4_place.odb
write_def $build/4_place.def

