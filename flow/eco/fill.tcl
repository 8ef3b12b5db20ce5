source [file dirname [info script]]/../top/setup.tcl

# The ECO's fill stage. The start's fill stays where it was, since no cell moved. A net that the extraction
# splits is not mended here by mirroring its driver as the frozen fill stage does, because that moves a cell: the
# route stage already mended the change's nets in metal, so a split net now fails the stage.
read_db $build/5_4_eco.odb
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
report_design_area

source $::env(FLOW_DIR)/common/whole_nets.tcl
set names [split_nets]
if {[llength $names]} {
  error "eco fill: [llength $names] nets split by the extraction ([join $names { }])"
}
puts "eco fill: every net extracted whole"

write_db $build/5_5_fill.odb
