yosys -import

# The SRAMs and the hardened tiles are read as black boxes from their Liberty.
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty -lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_*.lib]
}
read_liberty -lib $::env(TILE_VIEWS)/rsmp_tile_slow.lib

source [file dirname [info script]]/../synth.tcl
