source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/spef_names.tcl
source [file dirname [info script]]/eco_route.tcl

# Clock round after the timing rounds, on their last database and its extraction. It brings every port register
# within 0.4 ns of the mean clock arrival and every register clock pin under the slew limit, and a sizing round
# then repairs what that moves. The tree stage judges port registers through buffers alone, which left the pixel lanes' ready
# registers, behind logic from pix_ready, 0.5 to 0.8 ns from the mean in run T8, and a leaf buffer 300 um from
# its flops gave 0.254 ns of clock slew at the slow corner.
set round clock
set source 5_4_eco_4
read_db $build/$source.odb
read_corners {slow fast}
set ::clock_tree_built 1
set_top_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
report_stage 5_4_eco_clock_before

source [file dirname [info script]]/eco_ports.tcl

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

set heads {}
set edited {}
set moved 0
ports_to_mean 0.4 0.25

# registers that miss setup behind a long net
# A register whose data misses setup at the slow corner, where the net into its data pin runs more than 400 um
# from its driver, gets a buffer (sg13g2_buf_8) halfway along that net, which drives the data pin alone. In
# T11 the offset root's enable register, which sits by its gate at the cluster and takes its terms from the
# west edge, missed by 0.229 ns after two rounds behind a net of 0.54 pF that ran 856 um from its driver
# (wire207) and reached the pin with 1.03 ns of slew: the repair could not buffer it, because the global
# route of the net before it misses its driver's pin (RSZ-0075).
proc pin_slack {inst pin} {
  return [get_property [sta::find_pin "[$inst getName]/$pin"] slack_max]
}
set split 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set slack [pin_slack $inst D]
  if {$slack >= 0} continue
  set load [$inst findITerm D]
  set net [$load getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
  lassign [centre [$inst getBBox]] x y
  set span [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  if {$span <= 400} {
    puts [format "eco: %s misses setup by %.3f ns, %.0f um from its driver, left to the repair" [$inst getName] \
      [expr {-$slack}] $span]
    continue
  }
  set name [plain_name [$inst getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_data_buffer]
  set branch [odb::dbNet_create $block ${name}_data]
  $load disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $load connect $branch
  $buffer setLocation [expr {round(($x + $driver_x) / 2)}] [expr {round(($y + $driver_y) / 2)}]
  $buffer setPlacementStatus PLACED
  lappend edited $net
  puts [format "eco: %s misses setup by %.3f ns, %.0f um from its driver: a buffer halfway" [$inst getName] \
    [expr {-$slack}] $span]
  incr split
}
puts "eco: $split long nets into registers that miss setup buffered halfway"

# slew at the SRAM pins
# Every round's repair_design stopped on a global route that reaches only one of a net's two pins (RSZ-0074),
# and T11 was left with 0.897 ns of slew at an SRAM data pin whose limit is 0.595 ns at the slow corner. An
# SRAM input with more than 0.45 ns of slew at the slow corner gets a buffer (sg13g2_buf_4) below the pin,
# which drives that pin alone.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 0.45} continue
    set net [$iterm getNet]
    set name [plain_name "[$inst getName]/[[$iterm getMTerm] getName]"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_slew_buffer]
    set branch [odb::dbNet_create $block ${name}_slew]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $iterm connect $branch
    lassign [centre [$iterm getBBox]] x y
    $buffer setLocation $x [expr {[[$inst getBBox] yMin] - round(5 * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend edited $net
    puts [format "eco: %s/%s, %.3f ns of slew, buffered below the pin" [$inst getName] [[$iterm getMTerm] getName] $slew]
    incr sram_buffers
  }
}
puts "eco: $sram_buffers SRAM pins buffered for slew"

# clock slew
# A clock net whose registers see more than 0.18 ns of slew at the slow corner gets a buffer beside them. The
# bar is sign-off's 0.15 ns at the typical corner; at 0.2 ns a pin of T11 was left at 150.02 ps there.
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  set worst 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_flop [$iterm getInst]]} continue
    lappend loads $iterm
    set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max_rise]
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst > 0.18 && [llength $loads]} {
    lappend slow_nets [list $net $loads $worst]
  }
}
foreach entry $slow_nets {
  lassign $entry net loads worst
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [centre [[$iterm getInst] getBBox]] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
  }
  set name [plain_name [$net getName]]_slew
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_buffer]
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "eco: clock net %s, %.3f ns of slew, buffered beside its %d sinks" [$net getName] $worst [llength $loads]]
}
lappend edited {*}[keep_diodes_at_pins]
detailed_placement
# a gate that the round put behind an input gets its diode (flow/common/diodes.tcl)
guard_input_gates input_diode 30.0

# The timing repair that follows the edits is the next round's, because repair stopped with EST-0104 on the
# estimate of the new nets in this session.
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
set touched [by_name [concat $touched $edited]]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_4_congestion.rpt

eco_route 0

# new buffers of this round may share their names with their nets
rename_nets_apart
drop_access_points
write_db $build/5_4_eco_5.odb
write_parasitics 5_4_eco_5
report_stage 5_4_eco_5
