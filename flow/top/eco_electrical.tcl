source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/spef_names.tcl
source [file dirname [info script]]/eco_route.tcl

# Electrical round after the clock round, on the sizing round's database and extraction. Every timing round's
# repair_design stops on a global route that reaches only one of a net's two pins (RSZ-0074), so in T11 two
# nets that the clock round's routing had detoured through the crowded west end of the strip were left over the
# limits: an o21ai_1 with 4.2 ns of slew at its load and a buf_1 with 373 fF. The driver of each net over the
# slew or capacitance limit at any corner is sized up to sg13g2_buf_8 if it is a buffer, and otherwise gets a
# sg13g2_buf_8 beside it that drives the net.
set source 5_4_eco_6
read_db $build/$source.odb
read_corners {slow fast}
set ::clock_tree_built 1
set_top_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  # the antenna diodes and the input buffers kept from resizing stay fixed beside their pins
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]
      && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
    $inst setPlacementStatus PLACED
  }
}

set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -allow_congestion -congestion_report_file $build/5_4_congestion_start.rpt
estimate_parasitics -global_routing
read_extraction $source
# The SDC is read once the extraction is, because at_mean_arrival picks the reference register of the port
# budgets from the arrivals that the session has then. Read on the unrouted database, in T14, it picked a
# register 0.023 ns off the fast corner's mean.
read_constraints
report_stage 5_4_eco_7_before

# Port registers are reported here and not moved, because no repair follows this round. On T11's database,
# moving feeder 3's next_gate here to bring next_rule[6] from +0.796 ns to the mean left hold at -0.568 ns on
# the round's estimate.
source [file dirname [info script]]/arrivals.tcl
report_arrivals 5_4_eco_7_before

# drivers of the nets over a limit
with_output_to_variable violations {
  report_check_types -max_slew -max_capacitance -violators
}
set drivers {}
foreach line [split $violations "\n"] {
  if {![string match "*(VIOLATED)*" $line]} continue
  # the report gives the timer's names, which the database holds with escaped brackets
  set pin [lindex $line 0]
  set object [sta::find_pin $pin]
  if {$object ne "NULL"} {
    set net [[lindex [sta::sta_to_db_pin $object] 0] getNet]
  } elseif {[set port [$block findBTerm $pin]] ne "NULL"} {
    set net [$port getNet]
  } else {
    error "eco: no pin $pin in the database"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: the net of $pin has no driver"
  }
  if {[lsearch -exact $drivers $driver] < 0} {
    lappend drivers $driver
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

set strong [[ord::get_db] findMaster sg13g2_buf_8]
set fixed 0
foreach driver $drivers {
  set inst [$driver getInst]
  set net [$driver getNet]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) on [$net getName] sized up to sg13g2_buf_8"
    $inst swapMaster $strong
  } else {
    set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    set buffer [odb::dbInst_create $block $strong ${name}_drive_buffer]
    set branch [odb::dbNet_create $block ${name}_drive]
    $branch setSigType [$net getSigType]
    foreach load [$net getITerms] {
      if {$load ne $driver} {
        $load disconnect
        $load connect $branch
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) on [$net getName] given a sg13g2_buf_8 beside it"
  }
  incr fixed
}
puts "eco: $fixed drivers of nets over the slew or capacitance limit"
set rejoined [keep_diodes_at_pins]

# only new and resized cells are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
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
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_4_congestion.rpt
eco_route 0

rename_nets_apart
drop_access_points
write_db $build/5_4_eco_7.odb
write_parasitics 5_4_eco_7
report_stage 5_4_eco_7
