source [file dirname [info script]]/setup.tcl

set corner $::env(CORNERS)
read_db $build/6_final.odb
read_libraries $corner

# The test controls are left free, as in the tile's model, so that the model keeps the arcs of the scan ports.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name rsmp_top_$corner -cell_name rsmp_top $::env(VIEW_DIR)/rsmp_top_$corner.lib
