source [file dirname [info script]]/setup.tcl

read_db $build/6_final.odb
read_corners {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}

# constraints after the clock trees
# at_mean_arrival picks the register nearest the mean arrival at both corners, so the parasitics are read first
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(OUTPUT)
