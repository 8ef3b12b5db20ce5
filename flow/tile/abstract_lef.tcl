source $::env(FLOW_DIR)/common/openroad.tcl

set build $::env(BUILD_DIR)
read_db $build/4_place.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rsmp_tile.lef
