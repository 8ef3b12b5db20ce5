source [file dirname [info script]]/sram_antennas.tcl

# Detailed routing of a round after the routing stage, with the antenna repair after it.
#
# A round routes the nets that it changed into the existing wires unless it is told to route afresh. Routing
# into the existing wires stalled twice in T11: the first round's 1,502 nets began with 6,149 violations, most
# of them shorts on Metal2 and Metal3 where the logic between the SRAMs meets the strip above the tiles, and
# fell to 48 in guide iterations of 11 minutes each; the second round's 251 nets fell from 1,612 to 46 in six
# iterations and then slowed the same way. Every round of T10 had reached 0 by its sixth iteration. After
# eight iterations with a violation left, the round therefore removes every wire and routes the whole design
# from fresh global routes, as the routing stage does (29 minutes of detailed routing there).
proc eco_route {afresh} {
  set block [ord::get_db_block]
  if {!$afresh} {
    detailed_route -output_drc $::build/5_4_route_drc.rpt -droute_end_iter 8 -verbose 1
    set left [detailed_route_num_drvs]
    if {$left > 0} {
      puts "eco: $left violations after eight iterations of routing into the existing wires"
      set afresh 1
    }
  }
  if {$afresh} {
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    puts "eco: the wires of all $destroyed routed nets removed, and the design routed again"
    global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $::build/5_4_congestion_afresh.rpt
    detailed_route -output_drc $::build/5_4_route_drc.rpt -verbose 1
  }
  for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    # Antenna repair reroutes its nets globally, and without -allow_congestion the guides of a round whose global
    # routes overflow are marked congested, which the detailed router refuses (DRT-0352 in a second round).
    global_route -start_incremental -allow_congestion
    repair_antennas sg13g2_antennanp -iterations 1
    global_route -end_incremental -allow_congestion
    global_connect
    detailed_route -output_drc $::build/5_4_route_drc.rpt -verbose 1
  }
  guard_sram_pins $::build/5_4_route_drc.rpt
  check_antennas -report_file $::build/5_4_antennas.rpt
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
}

# diodes at the SRAM input pins that come near their antenna limit
# A net whose ratio at an SRAM input pin lies above half of its limit gets a diode in the row level with the pin,
# just outside the pin-edge keep-out, so that a later reroute of the net stays clear of the limit. Only the new
# diodes are legalized, every other cell is locked in place, and the changed nets are routed into the existing
# wires.
proc guard_sram_pins {drc_report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set dbu [$block getDbUnitsPerMicron]
  set keep_out [expr {round(14.0 * $dbu)}]
  set diodes {}
  global_route -start_incremental -allow_congestion
  foreach row [sram_pin_shares $::build/sram_antennas.net] {
    lassign $row share pin name
    if {$share <= 0.5} break
    set split [string last / $pin]
    set sram [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set iterm [$sram findITerm [string range $pin [expr {$split + 1}] end]]
    set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    if {[$sram getOrient] eq "R90"} {
      set x [expr {[[$sram getBBox] xMax] + $keep_out}]
    } else {
      set x [expr {[[$sram getBBox] xMin] - $keep_out - [$master getWidth]}]
    }
    set index 0
    while {[$block findInst sram_diode_$index] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block $master sram_diode_$index]
    [$diode findITerm A] connect [$block findNet $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diodes $diode
    puts [format "route: diode beside %s, %.3f of its limit (%s)" $pin $share [lindex $row 3]]
  }
  if {[llength $diodes]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement -max_displacement {1000 200}
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
  }
  global_route -end_incremental -allow_congestion
  if {[llength $diodes]} {
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
  }
  puts "route: [llength $diodes] diodes at SRAM input pins above half of a limit"
}
