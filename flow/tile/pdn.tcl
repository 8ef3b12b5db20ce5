source $::env(FLOW_DIR)/common/openroad.tcl

set build $::env(BUILD_DIR)
read_db $build/2_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid
# the Metal4 straps are the supply pins and run the full height, so the top's Metal5 straps can land on them anywhere
define_pdn_grid -name tile -voltage_domains CORE -pins Metal4
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 2.2 -pitch 50.4 -spacing 23.0 -offset 12.0 -extend_to_boundary
add_pdn_connect -grid tile -layers {Metal1 Metal4}
pdngen

# pdngen also puts pin shapes where the Metal1 rails end on the east and west edges, and these are removed so that
# the supply pins stay on Metal4, where the top joins them
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "Metal1"} {
        odb::dbBox_destroy $box
      }
    }
  }
}

write_db $build/3_pdn.odb
