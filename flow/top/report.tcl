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

# distance from each SRAM output pin to the register that captures it
proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}
set farthest 0.0
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set flops {}
    foreach load [[$iterm getNet] getITerms] {
      set reader [$load getInst]
      if {![$load isInputSignal] || [[$reader getMaster] isBlock]} continue
      if {[is_flop $reader]} {
        lappend flops $reader
        continue
      }
      foreach output [$reader getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach next [[$output getNet] getITerms] {
          if {[$next isInputSignal] && [is_flop [$next getInst]]} { lappend flops [$next getInst] }
        }
      }
    }
    foreach flop $flops {
      set box [$flop getBBox]
      set distance [expr {(abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])) / double([$block getDbUnitsPerMicron])}]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
}
puts $file "capture_distance_um [format %.1f $farthest]"
close $file
puts [read [open $reports/4_summary.rpt]]

# layout picture without the power grid
save_image -resolution 3.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/rsmp_top_place.png
