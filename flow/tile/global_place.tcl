source $::env(FLOW_DIR)/common/openroad.tcl

set build $::env(BUILD_DIR)
read_db $build/3_pdn.odb
source $::env(FLOW_DIR)/tile/timing.tcl

# port buffers
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# global placement
# the target density stays near the utilization after repair, so the cells spread evenly; at 0.70 they packed into
# clusters whose Metal2 pin access cost the detailed router twice the violations and over an hour
global_placement -timing_driven -density 0.62 -pad_left 0 -pad_right 0

# new buffers join the supply nets by the rules stored with the grid
global_connect

write_db $build/4_1_global_place.odb
