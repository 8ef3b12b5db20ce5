set writing_abstract 1
source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/tile/parasitics.tcl

set build $::env(BUILD_DIR)
read_db $build/6_final.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/tile/timing.tcl
read_corners $build/6_final

# the top adds its own source latency, so the model holds only the tile's insertion delay
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -library_name rsmp_tile_$corner -cell_name rsmp_tile $build/rsmp_tile_$corner.lib
