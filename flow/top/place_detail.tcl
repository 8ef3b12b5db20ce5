source [file dirname [info script]]/setup.tcl

read_db $build/4_1_global_place.odb
read_libraries slow
read_sdc $::env(SDC)
set_top_layers
set_dont_use $dont_use_cells

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the buffers that placement added
global_connect

write_db $build/4_place.odb
