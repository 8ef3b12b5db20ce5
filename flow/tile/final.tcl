source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/tile/report.tcl
source $::env(FLOW_DIR)/tile/parasitics.tcl
source $::env(FLOW_DIR)/common/endpoints.tcl

set build $::env(BUILD_DIR)
read_db $build/5_5_fill.odb
set ::clock_tree_built 1

# final database and netlist
# extraction rewrites the session's wires and drops the router's patches, so everything from the layout is written first
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_abstract_lef -bloat_occupied_layers $build/rsmp_tile.lef

# parasitics
extract_corners $build/6_final
read_corners $build/6_final
source $::env(FLOW_DIR)/tile/timing.tcl

# reports at the slow and fast corners
report_stage 6_final
report_endpoints $build 6_final
report_clock_skew -setup
report_clock_skew -hold
check_antennas
report_power -corner slow > $build/6_final_power.rpt
