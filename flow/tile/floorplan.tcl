source $::env(FLOW_DIR)/common/openroad.tcl

set build $::env(BUILD_DIR)
read_verilog $build/1_synth.v
link_design rsmp_tile
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# netlist clean-up
# ABC buffers are sized for its own load model, so all of them go and repair_design rebuffers after placement
remove_buffers

# scan cells
# the swap must precede the power grid, because scan_replace fails on a design that has one
scan_replace
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" && $enable ne "NULL"} {
    $enable connect $scan_enable
  }
}

# core size
# the width of 772 um keeps the die near 2:1 with the top's west column, channels, band and SRAM row around four tiles,
# and the height follows from the synthesized area with scan flops at 58%
set site_width 0.48
set row_height 3.78
set width [expr {1609 * $site_width}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization 0.58
set rows [expr {int(ceil($cell_area / $utilization / $width / $row_height))}]
set height [expr {$rows * $row_height}]
puts [format "floorplan: cell area %.0f um2, %d rows, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $rows $width $height [expr {100.0 * $cell_area / ($width * $height)}]]

# the rows sit two Metal1 tracks inside the north and south edges, so the outer supply rails stay within the outline
set margin 0.84
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width [expr {$height + 2 * $margin}]] \
  -core_area [list 0 $margin $width [expr {$height + $margin}]]
source $::env(FLOW_DIR)/common/tracks.tcl
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

# pins
proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# clk sits in the middle of the north edge, because the top's clock enters in the channel between tiles 1 and 2 and
# reaches each tile only through the band, where the top's port registers for that tile are placed
set centre [expr {$width / 2}]
proc span {from to} {
  return [format "%.2f-%.2f" [expr {$::centre + $from}] [expr {$::centre + $to}]]
}
set_io_pin_constraint -region top:[span -366 -286] -group -order -pin_names [list \
  coef_write {*}[bits coef_address 0 7] {*}[bits coef_wdata 0 9] {*}[bits coef_rdata 0 9]]
set_io_pin_constraint -region top:[span -276 -130] -group -order -pin_names [list \
  prm_valid prm_ready {*}[bits prm_data 0 35]]
set_io_pin_constraint -region top:[span -110 -4] -group -order -pin_names [list col_valid {*}[bits col_data 0 31]]
set_io_pin_constraint -region top:[span -1 1] -pin_names clk
set_io_pin_constraint -region top:[span 4 110] -group -order -pin_names [list {*}[bits col_data 32 63] col_credit]
set_io_pin_constraint -region top:[span 130 210] -group -order -pin_names [list \
  rst_n test_mode scan_en {*}[bits scan_in 0 1] {*}[bits scan_out 0 1]]
set_io_pin_constraint -region bottom:[span -45 45] -group -order -pin_names [list \
  pix_ready pix_valid {*}[bits pix_data 0 9]]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2.4

write_db $build/2_floorplan.odb
