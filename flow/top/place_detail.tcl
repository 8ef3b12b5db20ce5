source [file dirname [info script]]/setup.tcl

read_db $build/4_1_global_place.odb
read_libraries slow
read_sdc $::env(SDC)
set_top_layers
set_dont_use $dont_use_cells

# spare islands
# The islands lie where the logic is, each within 250 um of every cell around it (the reach check): the west column
# and the channel beside the offset store, the band at each channel's mouth, two up each feeder's channel and two
# east of the last SRAM, one in the strip east of tile 3, two in each channel between tiles and two for each lane
# in the south strip. The channels between SRAM pairs hold no logic, so they get none.
source $::env(FLOW_DIR)/common/spares.tcl
set island_points {
  {105 420} {105 780} {140 1060} {178 1320} {178 1630}
  {560 1055} {990 1055} {1390 1055} {1790 1055} {2190 1055} {2590 1055} {2990 1055}
  {586 1320} {586 1630} {1388 1320} {1388 1630} {2190 1320} {2190 1630} {2992 1320} {2992 1630}
  {3371 1180} {3371 1600} {3394 620}
  {987 190} {987 620} {1789 190} {1789 620} {2591 190} {2591 620}
  {430 38} {690 38} {1230 38} {1490 38} {2080 38} {2370 38} {2930 38} {3190 38}
}
if {[info exists ::env(SPARE_ISLANDS)]} {
  set island_points [lmap index $::env(SPARE_ISLANDS) {lindex $island_points $index}]
}
insert_spare_islands $island_points

# port buffers and electrical repair
# The mode's case analysis is lifted during repair, because the resizer leaves a constant net alone
# and scan_en would otherwise reach 216 clock gates in a feeder unbuffered.
estimate_parasitics -placement
buffer_ports

# antenna diodes at the inputs
# A parent level joins its own wires to each input, which this level's antenna check does not see. Each input pin
# gets a diode fixed beside it and each input's buffer is fixed beside the two, as in the tile; the legalizer below
# moves the placed cells off them.
fix_pin_diodes input_diode 40.0
fix_input_buffers 40.0
# A net that also reaches a tile's pin, as test_mode does, is left to the repairs, which buffer it towards the tiles,
# and the routing stage joins its diodes at the tiles' pins.
set released 0
foreach net [input_port_nets] {
  if {![$net isDoNotTouch]} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $net setDoNotTouch 0
      incr released
      break
    }
  }
}
puts "place: $released input nets that reach a tile are left to the repairs"
# Each fixed input buffer is kept from resizing, and the later stages, which free the other fixed cells for their
# repairs and legalize them again, leave it and the diodes fixed: in a build where they were freed, the clock tree
# stage's legalization moved input buffers up to 66 um from their pins. The supplies are joined first, because
# global_connect leaves an instance kept from changes alone.
global_connect
set kept 0
foreach net [input_port_nets] {
  if {![$net isDoNotTouch]} continue
  foreach iterm [gate_inputs [list $net]] {
    [$iterm getInst] setDoNotTouch 1
    incr kept
  }
}
puts "place: $kept input buffers kept from resizing"

unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
read_sdc $::env(SDC)

detailed_placement

# setup repair with ideal clocks, hold is left for the clock tree
estimate_parasitics -placement
repair_timing -setup
# Before the clock tree the clock nets are signal nets, so no net is split here; the scan stage's repair takes any
# net that a diode takes over the fanout limit.
rejoin_macro_pin_diodes

detailed_placement
# no mirroring pass: optimize_mirroring orders its candidates by memory address and gave two results at 8 threads
check_placement -verbose

# supplies of the buffers that placement added
global_connect

write_db $build/4_place.odb
