# Clock arrivals at the slow corner on the parasitics loaded: every port register and every tile's registers
# against the mean register arrival of clk, and the cells of the clock network. The routing stage prints them at
# global route, where a run is judged before its detailed routing.
source [file dirname [info script]]/eco_ports.tcl

set tile_view [open $tile_views/rsmp_tile_slow.lib]
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} [read $tile_view] -> tile_insertion
close $tile_view

proc report_arrivals {stage} {
  global block port_registers tile_insertion
  set mean [mean_clock_arrival clk slow]
  set earliest 0
  set latest 0
  set over 0
  foreach register $port_registers {
    set error [expr {[arrival [$register findITerm CLK]] - $mean}]
    set earliest [expr {min($earliest, $error)}]
    set latest [expr {max($latest, $error)}]
    if {abs($error) > 0.4} {
      incr over
    }
  }
  puts [format "%s: %d port registers from %+.3f to %+.3f ns of the mean of %.3f ns at slow, %d beyond 0.4 ns" \
    $stage [llength $port_registers] $earliest $latest $mean $over]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[$master getName] eq "rsmp_tile"} {
        set registers [expr {[arrival [$inst findITerm clk]] + $tile_insertion}]
        puts [format "%s: %s registers at %.3f ns at slow, %+.3f ns from the mean" $stage [$inst getName] \
          $registers [expr {$registers - $mean}]]
      }
      continue
    }
    if {[$master getName] eq "sg13g2_slgcp_1"} {
      incr cells
      continue
    }
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
      incr cells
    }
  }
  puts "$stage: $cells cells in the clock network (clock gates, and buffers and delay cells on clock nets)"
}
