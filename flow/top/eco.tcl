source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/spef_names.tcl
source [file dirname [info script]]/eco_route.tcl

# Each round is a session of its own, because extraction rewrites the session's wires. The first round reads the
# routing stage's database and parasitics, each later one those of the round before.
set round $::env(ECO_ROUND)
set source [expr {$round == 1 ? "5_3_route" : "5_4_eco_[expr {$round - 1}]"}]
read_db $build/$source.odb
read_corners {slow fast}
set ::clock_tree_built 1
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

# The repairs buffer along global routes, and a database read from disk holds none: setup repair stopped at the
# first net that it buffered (RSZ-0074). The nets get global routes with the routing stage's settings, and an
# estimate from them, so that a net that a repair makes or changes has parasitics: with none, repair judged
# 16 new nets by wire-load models (EST-0027), sized their buffers for no wire, and left setup at -1.22 ns
# where it had reported +0.03. The extracted parasitics then replace the estimate on every other net.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -allow_congestion -congestion_report_file $build/5_4_congestion_start.rpt
estimate_parasitics -global_routing

# timing on the parasitics extracted after routing
read_extraction $source
# The SDC is read once the extraction is, because at_mean_arrival picks the reference register of the port
# budgets from the arrivals that the session has then. Read on the unrouted database, in T14, it picked a
# register 0.023 ns off the fast corner's mean.
read_constraints
report_stage 5_4_eco_${round}_before

# A round also runs while an output's hold is under 0.01 ns at either corner, since the typical corner is not
# loaded here and sign-off judged it 0.010 ns above the fast corner on the pixel outputs of T14.
# hold endpoints that the repair left
# repair_timing -hold can leave an endpoint as it is: in a build of 1c6ac89 the interpolator's operand_weight[4]
# stayed at -0.023 ns at the fast corner through three rounds, each reporting it (RSZ-0046) and moving nothing.
# From the second round on, the register pins under the hold floor at either corner on the extracted parasitics
# are taken before the repairs, and each whose setup slack at the slow corner leaves room gets a delay cell in
# front of it after them. Inserted ahead of the repairs, the cell's unrouted net stopped them (EST-0104).
proc hold_endpoints {floor setup_room} {
  set pins {}
  foreach corner {fast slow} {
    set scene [sta::find_scene $corner]
    foreach path [find_timing_paths -corner $scene -path_delay min -slack_max $floor -group_path_count 50 \
        -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[string first / [get_full_name $pin]] >= 0 && [lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  set iterms {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set setup [get_property [lindex [find_timing_paths -corner [sta::find_scene slow] -path_delay max -to $pin] 0] slack]
    if {$setup < $setup_room} {
      puts [format "eco: hold endpoint %s left, setup slack %.3f ns" $name $setup]
      continue
    }
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "no pin $name in the database"
    }
    puts [format "eco: hold endpoint %s, setup slack %.3f ns" $name $setup]
    lappend iterms $iterm
  }
  return $iterms
}

# The cell is placed on the pin and legalized with the round's other changes. insert_buffer stopped the session
# here (signal 8 in the legalizer that it calls).
proc delay_in_front {iterms} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
  foreach iterm $iterms {
    set cell hold_delay_[incr ::hold_delay_count]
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
  }
  puts "eco: [llength $iterms] delay cells at hold endpoints that the repair left"
}
set hold_delay_count [expr {100 * $round}]

set missed 0
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
    set missed 1
  }
  set output_hold [get_property [lindex [find_timing_paths -corner $scene -path_delay min -to [all_outputs] -sort_by_slack] 0] slack]
  puts [format "eco: worst output hold at the %s corner %.4f ns" $corner $output_hold]
  if {$output_hold < 0.01} {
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
  # A repair can stop where the global route of a net reaches only some of its pins (RSZ-0074, in the second
  # round on a net of the first one). The round then goes on with the other repairs, and the report after
  # it shows what was left.
  proc eco_repair {args} {
    if {[catch {uplevel 1 $args} message]} {
      puts "eco: [lindex $args 0] stopped: $message"
    }
  }
  set held {}
  if {$round > 1} {
    eco_repair eval {set held [hold_endpoints 0.0 0.6]}
  }
  if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    eco_repair repair_design -slew_margin 20 -cap_margin 10
  }
  # Every round may buffer, since every net has a global route from the start of the round. Sizing alone in
  # the rounds after the first left T11's second round at -0.21 ns on its estimate, on an enable term whose
  # last net, 0.61 pF after the first round routed afresh, reaches its register with 1.03 ns of slew. Where
  # buffering stops on a global route that misses a pin (RSZ-0074), the round sizes and swaps pins instead.
  if {[catch {repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal} message]} {
    puts "eco: repair_timing stopped: $message; sizing only"
    eco_repair repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal -sequence "sizeup,swap"
  }
  eco_repair repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5 -skip_buffer_removal
  eco_repair delay_in_front $held
  set rejoined [keep_diodes_at_pins]
  # Only new and resized cells are legalized: every other cell is locked in place around the placer, so that
  # only the nets of the repair are routed again. With all cells free, legalizing the first round of T11 moved
  # cells by up to 113 um in the crowded band west of the root gates, 1,580 nets were routed again, and
  # detailed routing stalled there at 48 violations.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] cells locked during legalization"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # a gate that the round put behind an input gets its diode (flow/common/diodes.tcl)
  guard_input_gates input_diode 30.0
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
  set touched [by_name [concat $touched $rejoined]]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      incr moved
    }
  }
  puts "eco: $moved cells new, resized or moved"
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $touched] nets routed again"
  global_route -end_incremental -allow_congestion -congestion_report_file $build/5_4_congestion.rpt

  # A round routes its nets into the existing wires (flow/top/eco_route.tcl), which keeps the wires of every
  # other net and clock net and so the slack that the round's repairs read. A round of more than 1,000 nets
  # routes the whole design afresh, since that many nets routed into the existing wires stall in the band.
  eco_route [expr {[llength $touched] > 1000}]
}

if {!$missed} {
  puts "eco: timing met before round $round"
}
# new buffers of this round may share their names with their nets
rename_nets_apart
drop_access_points
write_db $build/5_4_eco_$round.odb
write_parasitics 5_4_eco_$round
report_stage 5_4_eco_$round
