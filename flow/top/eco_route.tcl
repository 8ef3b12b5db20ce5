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
  check_antennas -report_file $::build/5_4_antennas.rpt
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
}
