source [file dirname [info script]]/setup.tcl

read_db $build/4_1_global_place.odb
read_libraries slow
read_sdc $::env(SDC)
set_top_layers
set_dont_use $dont_use_cells

# port buffers and electrical repair
# The mode's case analysis is lifted during repair, because the resizer leaves a constant net alone
# and scan_en would otherwise reach 216 clock gates in a feeder unbuffered.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
read_sdc $::env(SDC)

detailed_placement

# setup repair with ideal clocks, hold is left for the clock tree
estimate_parasitics -placement
repair_timing -setup

detailed_placement
# no mirroring pass: optimize_mirroring orders its candidates by memory address and gave two results at 8 threads
check_placement -verbose

# supplies of the buffers that placement added
global_connect

write_db $build/4_place.odb
