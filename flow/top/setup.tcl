source [file dirname [info script]]/../common/platform.tcl

set build $::env(BUILD_DIR)
set tile_views $::env(TILE_VIEWS)
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set_thread_count $::env(THREADS)

proc read_libraries {corner} {
  foreach lib [liberty_files $corner $::srams] {
    read_liberty $lib
  }
  read_liberty $::tile_views/rsmp_tile_$corner.lib
}

# the top routes signals on Metal2 to Metal5 and keeps TopMetal1 and TopMetal2 for the grid
proc set_top_layers {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}
