source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_route.tcl

read_db $build/5_2_cts.odb
read_corners {slow fast}
set ::clock_tree_built 1
read_constraints
set_top_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Repair can upsize a capture cell fixed at an SRAM pin onto its neighbour, so the fixed cells may move when the
# repairs are legalized.
foreach inst [$block getInsts] {
  # the antenna diodes and the input buffers kept from resizing stay fixed beside their pins
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]
      && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
    $inst setPlacementStatus PLACED
  }
}

# antenna protection at the tiles
# The tile's abstract has no antenna areas, so check_antennas cannot see the gates behind its inputs or the
# drivers behind its outputs. Each tile input gets a diode beside its pin. Each tile output gets a buffer beside
# its pin, whose own diffusion then guards every gate of the top that the output reaches. A diode beside each of
# those gates (169 of them) made the legalizer move cells of the dense strips by up to 226 um.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set halo [expr {round(6 * [$block getDbUnitsPerMicron])}]
set diodes 0
set buffers 0
proc beside_pin {tile iterm master} {
  set pin [$iterm getBBox]
  if {[$pin yMax] >= [[$tile getBBox] yMax]} {
    return [list [$pin xMin] [expr {[[$tile getBBox] yMax] + $::halo}]]
  }
  return [list [$pin xMin] [expr {[[$tile getBBox] yMin] - $::halo - [$master getHeight]}]]
}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "rsmp_tile"} continue
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set diode [odb::dbInst_create $block $diode_master tile_diode_$diodes]
      [$diode findITerm A] connect $net
      $diode setLocation {*}[beside_pin $tile $iterm $diode_master]
      $diode setPlacementStatus PLACED
      incr diodes
      continue
    }
    # The name keeps no brackets: write_spef leaves a name with an index inside it unmapped, and read_spef then
    # found none of its nodes (STA-1652 on each tile output's branch).
    set name tile_buffer_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set branch [odb::dbNet_create $block $name]
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        $load disconnect
        $load connect $branch
      }
    }
    foreach port [$net getBTerms] {
      $port disconnect
      $port connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}[beside_pin $tile $iterm $buffer_master]
    $buffer setPlacementStatus PLACED
    incr buffers
  }
}
puts "route: $diodes antenna diodes and $buffers buffers at the tiles"
# the south strip under the tiles is dense, so the legalizer may search further than its default
detailed_placement -max_displacement {1000 200}
check_placement -verbose
global_connect

source [file dirname [info script]]/arrivals.tcl

# metal2 at the sram pin edges
# The keep-out at each SRAM's pin edge leaves its Metal2 tracks free. In T14 the first ECO round, which routes
# the whole design again, ran a net 267 um along the offset store's edge on Metal2 straight into an A_DIN pin.
# That run hangs on the SRAM gate alone at the Metal2 step, and the repair diodes, which stand outside the
# keep-out, join such a net on Metal3. Metal2 is therefore obstructed over the keep-out, except for a window
# round each connected pin, so every net leaves its pin by a via up or a stub of a few tracks. The obstructions
# stay in the database for the ECO rounds. Pins at 0.51 um pitch share a window, the longest under 10 um.
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set dbu [$block getDbUnitsPerMicron]
lassign [[$block findTrackGrid $metal2] getGridPatternX 0] origin count step
# The window's side is placed a half width and the 0.24 um spacing to a wide shape beyond a track, because an
# obstruction edge between two tracks left its near track short of spacing and the router did not converge.
set clearance [expr {[$metal2 getWidth] / 2 + round(0.24 * $dbu)}]
set reach [expr {round(2.5 * $dbu)}]
set depth [expr {round(13.5 * $dbu)}]
set margin [expr {round(0.5 * $dbu)}]
set end [expr {round(3.5 * $dbu)}]
set obstructions 0
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
  set box [$sram getBBox]
  if {[$sram getOrient] eq "R90"} {
    set edge [$box xMax]
    set track [expr {$origin + ($edge + $reach - $clearance - $origin) / $step * $step}]
    set window [expr {$track + $clearance}]
    set outer [expr {$edge + $depth}]
  } else {
    set edge [$box xMin]
    set track [expr {$origin - ($origin - $edge + $reach - $clearance) / $step * $step}]
    set window [expr {$track - $clearance}]
    set outer [expr {$edge - $depth}]
  }
  set bottom [expr {[$box yMin] - $end}]
  set top [expr {[$box yMax] + $end}]
  odb::dbObstruction_create $block $metal2 [expr {min($window, $outer)}] $bottom [expr {max($window, $outer)}] $top
  incr obstructions

  set pins {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend pins [list [expr {[[$iterm getBBox] yMin] - $margin}] [expr {[[$iterm getBBox] yMax] + $margin}]]
  }
  set open $bottom
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin low high
    if {$low - $open >= $margin} {
      odb::dbObstruction_create $block $metal2 [expr {min($edge, $window)}] $open [expr {max($edge, $window)}] $low
      incr obstructions
    }
    set open [expr {max($open, $high)}]
  }
  odb::dbObstruction_create $block $metal2 [expr {min($edge, $window)}] $open [expr {max($edge, $window)}] $top
  incr obstructions
}
if {$obstructions == 0} {
  error "route: no SRAM pin edge found for the Metal2 obstructions"
}
puts "route: $obstructions Metal2 obstructions at the SRAM pin edges"

# global routing
# The capacity cuts are smaller than at placement, because the SRAM supply vias leave Metal5 over each feeder
# SRAM a fraction of its tracks and the feeder nets cross there. What overflow remains after 30 rounds is
# left to the detailed router.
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
report_arrivals 5_3_global_route

# repair against the routed estimate
# Nets are held to 30% of the cell slew limit, as in the tile, because a buf_1 branch of the core reset tree
# left at 3.7 ns after the first repair set the recovery of the far pixel lane 1.6 ns short.
repair_design -slew_margin 70
global_route -start_incremental
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_congestion_repair.rpt

estimate_parasitics -global_routing
# Rebuffer chains are not removed here, because remove_buffers on the globally routed database crashed the
# session (signal 11). Hold is repaired here only to 0, and the rounds on extracted parasitics repair it to their
# margin. In T11, with clock nets detoured round the band, this estimate read -3.96 ns and a full hold repair ran
# 15 minutes without finishing. In run T12a it read -0.141 ns, on two credit paths of feeder 1 and four other
# endpoints.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.0
global_route -start_incremental
split_wide_nets SIGNAL sg13g2_buf_2
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_congestion_timing.rpt

# The hold buffers crowd the interpolator, and the incremental route can then detour a net that the first repair
# left on a small driver: in trial T13b a core reset branch came back at 0.83 pF behind a buf_1, with a slew of
# 4.8 ns and recovery 7.6 ns short. A second repair buffers what the detours left.
estimate_parasitics -global_routing
repair_design -slew_margin 70
global_route -start_incremental
keep_diodes_at_pins
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_congestion_design.rpt

estimate_parasitics -global_routing
report_stage 5_3_global_route_repaired
report_arrivals 5_3_global_route_repaired

# antenna diodes at the top's inputs
# The clock inputs' diodes, fixed beside their pins at placement, join the clock nets now that the trees are built.
# Any gate behind an input that has no diode of its own within 20 um, such as a clock's root gate, a scan input's
# buffer or a repair buffer towards the tiles, gets one beside it after the repairs (flow/common/diodes.tcl; the
# input buffers got theirs at placement, up to 14 um away). The input nets are kept from buffering, and a net kept
# so takes no new pin, so each is released for the connection. The diodes at the SRAM pins joined the nets of
# their pins after the last repair, above.
global_route -start_incremental
set kept [lmap net [input_port_nets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
foreach net $kept { $net setDoNotTouch 0 }
connect_clock_pin_diodes
foreach net $kept { $net setDoNotTouch 1 }
guard_input_gates input_diode 30.0
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_congestion_diodes.rpt

# antennas
# Each round of antenna repair before detailed routing reroutes the nets that it touched in the router's
# single-threaded maze stage: on the 14-row floorplan the second round ran over 50 minutes. Antennas are
# repaired on the detailed routes instead.
check_placement -verbose
global_connect

# detailed routing
detailed_route -output_drc $build/5_3_route_drc.rpt -output_maze $build/5_3_maze.log -drc_report_iter_step 5 -verbose 1

# antennas that only the final wires show
# Antenna repair reroutes its nets globally, and without -allow_congestion the guides of a congested region are
# refused by the detailed router (DRT-0352 in the second round of a clean build).
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  global_route -start_incremental -allow_congestion
  repair_antennas sg13g2_antennanp -iterations 1
  global_route -end_incremental -allow_congestion
  global_connect
  detailed_route -output_drc $build/5_3_route_drc.rpt -verbose 1
}
guard_sram_pins $build/5_3_route_drc.rpt
check_antennas -report_file $build/5_3_antennas.rpt

if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}
report_design_area

write_db $build/5_3_route.odb

write_parasitics 5_3_route
report_stage 5_3_route
