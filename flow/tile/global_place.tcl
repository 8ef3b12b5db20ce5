source $::env(FLOW_DIR)/common/openroad.tcl

set build $::env(BUILD_DIR)
read_db $build/3_pdn.odb
source $::env(FLOW_DIR)/tile/timing.tcl

# port buffers
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# antenna diodes at the inputs
# The top joins its own wires to each input, which the tile's antenna check does not see, and a diode beside the pin
# at the top guards the gate only where the router joins the two below the layer of the long wire. Each input pin
# gets a diode fixed beside it, and each input's buffer is fixed beside the two, before placement: the rows at the
# north edge fill with port buffers and hold cells, and a diode added after the clock tree landed up to 47 um from
# its gate.
source $::env(FLOW_DIR)/common/diodes.tcl
fix_pin_diodes input_diode 40.0
fix_input_buffers 40.0

# global placement
# the target density stays near the utilization after repair, so the cells spread evenly; at 0.70 they packed into
# clusters whose Metal2 pin access cost the detailed router twice the violations and over an hour
global_placement -timing_driven -density 0.62 -pad_left 0 -pad_right 0

# new buffers join the supply nets by the rules stored with the grid
global_connect

write_db $build/4_1_global_place.odb
