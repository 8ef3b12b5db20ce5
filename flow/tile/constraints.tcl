source $::env(FLOW_DIR)/common/openroad.tcl
source $::env(FLOW_DIR)/tile/parasitics.tcl

set build $::env(BUILD_DIR)
read_db $build/6_final.odb
read_corners $build/6_final

# constraints after the clock tree
# at_mean_arrival picks the register nearest the mean arrival at both corners, so the parasitics are read first
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(OUTPUT)
