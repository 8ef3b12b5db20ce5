source [file dirname [info script]]/setup.tcl

read_db $build/4_place.odb
read_libraries slow
read_sdc $::env(SDC)
set_top_layers
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports

# timing at the slow corner
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $reports/4_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/4_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_electrical.rpt
report_clock_min_period > $reports/4_period.rpt

set file [open $reports/4_summary.rpt w]
puts $file "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $file "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $file "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $file "hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts $file "cells $cells"
puts $file "cell_area_um2 [format %.0f $cell_area]"
puts $file "macro_area_um2 [format %.0f $macro_area]"
puts $file "core_area_um2 [format %.0f $core_area]"
puts $file "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
puts $file "free_area_utilization_pct [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]]"
close $file
puts [read [open $reports/4_summary.rpt]]

# layout picture
save_image -resolution 2.0 $reports/4_place.png
