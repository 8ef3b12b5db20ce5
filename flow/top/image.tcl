# pictures of the routed top without the power grid and the fillers
read_db $::env(BUILD_DIR)/6_final.odb
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false}]
save_image -resolution 2.0 {*}$options $::env(BUILD_DIR)/rsmp_top_final.png

# the band around the root gates, from the west ends of tiles 1 and 2 to just east of the gate cluster
set block [ord::get_db_block]
set gates [lmap inst [$block getInsts] {expr {[string match *_root.u_gate.u_cell [$inst getName]] ? $inst : [continue]}}]
set x_min [tcl::mathfunc::min {*}[lmap gate $gates {[$gate getBBox] xMin}]]
set y_min [tcl::mathfunc::min {*}[lmap gate $gates {[$gate getBBox] yMin}]]
set x_max [tcl::mathfunc::max {*}[lmap gate $gates {[$gate getBBox] xMax}]]
set y_max [tcl::mathfunc::max {*}[lmap gate $gates {[$gate getBBox] yMax}]]
set area [list [expr {[ord::dbu_to_microns $x_min] - 700}] [expr {[ord::dbu_to_microns $y_min] - 150}] \
  [expr {[ord::dbu_to_microns $x_max] + 250}] [expr {[ord::dbu_to_microns $y_max] + 150}]]
save_image -area $area -resolution 0.5 {*}$options $::env(BUILD_DIR)/rsmp_top_band.png
