source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/tile/report.tcl

set build $::env(BUILD_DIR)
read_db $build/5_5_fill.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/tile/timing.tcl

# the clock tree's split buffers share their names with the nets that they drive, which a netlist reader rejects,
# so such an instance takes a suffix
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_buffer"
  }
}

# final database and netlist
# extract_parasitics drops the router's patches from the database, so everything from the layout is written first
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_abstract_lef -bloat_occupied_layers $build/rsmp_tile.lef

# parasitics
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

# reports at the slow and fast corners
report_stage 6_final
report_clock_skew -setup
report_clock_skew -hold
check_antennas
report_power -corner slow > $build/6_final_power.rpt

# abstract for the top
write_abstract_lef -bloat_occupied_layers $build/rsmp_tile.lef
