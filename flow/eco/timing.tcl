source [file dirname [info script]]/../top/setup.tcl
source [file dirname [info script]]/../top/spef_names.tcl

# Each round is a session of its own on the database and extraction of the one before.
set round $::env(ECO_ROUND)
set source [expr {$round == 1 ? "eco_2_route" : "eco_3_timing_[expr {$round - 1}]"}]
read_db $build/$source.odb
read_corners {slow fast}
set ::clock_tree_built 1
set_top_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
source [file dirname [info script]]/routing.tcl

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The design gets global routes for the incremental routing after the repairs. The repairs judge a net that they
# make on an estimate from placement and every other net on the extraction of the routed change: on the global
# routes, repair_design stopped at the first touched net whose route missed a new pin (RSZ-0074), and on
# estimates alone it left a new gate at 350 fF of extracted load. The SDC follows the extraction, so that the
# port budgets count from the same registers as sign-off.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -allow_congestion -congestion_report_file $build/eco_congestion_timing.rpt
estimate_parasitics -placement
read_extraction $source
read_constraints
report_stage eco_3_timing_${round}_before

set missed [expr {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0.005} {
    set missed 1
  }
  set output_hold [get_property [lindex [find_timing_paths -corner $scene -path_delay min -to [all_outputs] -sort_by_slack] 0] slack]
  puts [format "eco: worst output hold at the %s corner %.4f ns" $corner $output_hold]
  if {$output_hold < 0.01} {
    set missed 1
  }
}

# repair of the change
# Only the change's cells and the nets that it touched may be repaired. Every cell of the start and every other
# net is held, so the repairs buffer the change's nets and size only its own cells. A repair that would have to
# reconnect a held cell stops with RSZ-3006, and the round goes on with the next one.
proc eco_repair {args} {
  if {[catch {uplevel 1 $args} message]} {
    puts "eco: [lindex $args 0] stopped: $message"
  }
}

# Hold misses that the repair leaves get delay cells in front of them, one for each 0.15 ns missed, made in odb
# and legalized with the other new cells: at the change's registers under its floor, and at a start register
# under a lower floor, since the router can move a start net aside (a coefficient capture register of the band
# went from +0.021 to +0.002 ns at the fast corner in a first ECO on the new start).
proc hold_delays {floor start_floor} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

  # The endpoints are read before any edit, and their setup after the hold search, since a new search frees
  # the paths of the last one (signal 11 in get_property).
  set ends [dict create]
  foreach corner {fast slow} {
    foreach path [find_timing_paths -corner [sta::find_scene $corner] -path_delay min -slack_max $floor \
        -group_path_count 100 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {[dict exists $ends $name] && [lindex [dict get $ends $name] 0] <= $slack} continue
      dict set ends $name [list $slack $pin $corner]
    }
  }
  dict for {name end} $ends {
    lassign $end slack pin corner
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "" || $iterm eq "NULL"} {
      dict unset ends $name
      continue
    }
    # a pin with no setup path (a scan input with scan_en held) has no setup to lose
    set paths [find_timing_paths -corner [sta::find_scene slow] -path_delay max -to $pin]
    set setup [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
    dict set ends $name [list $slack $setup $iterm $corner]
  }

  set added 0
  dict for {name end} $ends {
    lassign $end slack setup iterm corner
    set target [expr {[dict exists $::start_cells [[$iterm getInst] getName]] ? $start_floor : $floor}]
    if {$slack >= $target} continue
    set count [expr {int(ceil(($target - $slack) / 0.15))}]
    if {$setup < 0.3 * $count + 0.1} {
      puts [format "eco: %s left at %.3f ns of hold, %.3f ns of setup" $name $slack $setup]
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      set cell eco_hold_[incr ::hold_delay_count]
      set buffer [odb::dbInst_create $block $master $cell]
      set branch [odb::dbNet_create $block ${cell}_net]
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect $branch
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      lassign [$iterm getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
    puts [format "eco: %d delay cells in front of %s, %.3f ns of hold at the %s corner" $count $name $slack $corner]
  }
  return $added
}
set hold_delay_count 0

if {$missed} {
  set file [open $build/eco_touched.txt]
  set touched [dict create]
  foreach name [split [string trim [read $file]] \n] {
    dict set touched $name 1
  }
  close $file

  set free [dict create]

  # A start net that the router moved aside for the change can come out over a limit (310.8 fF on an offset
  # intake register's output in a trial). Every net over a slew or capacitance limit is therefore repaired too,
  # and listed. Its loads are freed, so that a buffer can take them over, while its driver stays held.
  report_check_types -max_slew -max_capacitance -violators > $build/eco_3_timing_${round}_electrical.rpt
  set file [open $build/eco_3_timing_${round}_electrical.rpt]
  foreach line [split [read $file] \n] {
    set pin [lindex $line 0]
    if {![string match */* $pin] || ![string match *VIOLATED* $line]} continue
    set iterm [lindex [sta::sta_to_db_pin [sta::find_pin $pin]] 0]
    if {$iterm ne "" && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {![dict exists $touched [$net getName]]} {
        puts "eco: [$net getName] of the start over an electrical limit at $pin, repaired"
      }
      dict set touched [$net getName] 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          dict set free [[$load getInst] getName] 1
        }
      }
    }
  }
  close $file
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![dict exists $free [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  eco_repair repair_design -slew_margin 20 -cap_margin 10

  # A held driver that repair_design left over a limit keeps its nearer loads, and the farther half of them moves
  # to a new buffer at their centre.
  report_check_types -max_slew -max_capacitance -violators > $build/eco_3_timing_${round}_electrical_left.rpt
  set file [open $build/eco_3_timing_${round}_electrical_left.rpt]
  set split {}
  foreach line [split [read $file] \n] {
    set pin [lindex $line 0]
    if {![string match */* $pin] || ![string match *VIOLATED* $line]} continue
    set iterm [lindex [sta::sta_to_db_pin [sta::find_pin $pin]] 0]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![[$driver getInst] isDoNotTouch] || [lsearch -exact $split $net] >= 0} continue
    lappend split $net
    set source [centre [$driver getInst]]
    set loads [lsort -integer -index 1 [lmap load [$net getITerms] {
      expr {[$load isInputSignal] ? [list $load [distance $source [centre [$load getInst]]]] : [continue]}
    }]]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set cell eco_split_${round}_[llength $split]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $cell]
    set branch [odb::dbNet_create $block ${cell}_net]
    set x 0
    set y 0
    foreach entry $far {
      set load [lindex $entry 0]
      lassign [centre [$load getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
      $load disconnect
      $load connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    puts "eco: [llength $far] loads of [$net getName] moved to $cell"
  }
  close $file
  eco_repair repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
  eco_repair repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  hold_delays 0.03 0.005
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![string match eco_* $name]} {
      $inst rename eco_$name
    }
  }
  legalize_new
  global_connect

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend changed $net
      }
    }
  }
  set changed [by_name $changed]
  destroy_wires $changed
  puts "eco: [llength $changed] nets routed again after the repairs"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build/eco_3_timing_${round}_route_drc.rpt -verbose 1
  if {[detailed_route_num_drvs] > 0} {
    error "eco: [detailed_route_num_drvs] routing violations left"
  }
  guard_antennas eco_3_timing_$round
} else {
  puts "eco: timing met before round $round"
}

rename_nets_apart
drop_access_points
write_db $build/eco_3_timing_$round.odb
write_parasitics eco_3_timing_$round
report_stage eco_3_timing_$round
report_endpoints $build eco_3_timing_$round
