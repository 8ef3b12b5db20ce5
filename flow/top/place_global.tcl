source [file dirname [info script]]/setup.tcl

read_db $build/3_pdn.odb
read_libraries slow
read_sdc $::env(SDC)
set_top_layers
set_dont_use $dont_use_cells

global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# supplies of the buffers that placement added
global_connect

write_db $build/4_1_global_place.odb
