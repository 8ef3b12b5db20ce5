source [file dirname [info script]]/setup.tcl

read_db $build/5_3_route.odb
read_corners {slow fast}
set ::clock_tree_built 1
read_constraints
set_top_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Repair can upsize a capture cell fixed at an SRAM pin onto its neighbour, so the fixed cells may move when the
# repairs are legalized.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# timing on the parasitics extracted after routing
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_route_$corner.spef
}
report_stage 5_4_eco_before

set missed 0
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
    set missed 1
  }
}

# repair round
# Buffers are never removed here, because a merged net keeps wires that no longer reach its pins. Every net
# that touches a new, moved or resized cell loses its wires and is routed again.
if {$missed} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5 -skip_buffer_removal
  split_wide_nets SIGNAL sg13g2_buf_2
  detailed_placement
  check_placement -verbose
  global_connect

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $touched] nets routed again"
  global_route -end_incremental -allow_congestion -congestion_report_file $build/5_4_congestion.rpt

  detailed_route -output_drc $build/5_4_route_drc.rpt -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    global_connect
    detailed_route -output_drc $build/5_4_route_drc.rpt -verbose 1
  }
  check_antennas -report_file $build/5_4_antennas.rpt
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
}

write_db $build/5_4_eco.odb
write_parasitics 5_4_eco
report_stage 5_4_eco
