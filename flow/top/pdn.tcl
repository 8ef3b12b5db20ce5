source [file dirname [info script]]/setup.tcl

read_db $build/2_floorplan.odb

# supplies
# The SRAM array supply VDDARRAY! is tied to the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The ring lies 20 um inside the die edge, over the outer rows, so it is drawn inside the core.
# Its TopMetal2 sides are wider than 5 um, so the VDD and VSS sides, and the nearest TopMetal2
# straps, keep 5 um apart.
set ring_width 8.0
set ring_spacing 5.0
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set ring_offsets {}
foreach inset [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
                    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]] {
  lappend ring_offsets [expr {double($inset) / [$block getDbUnitsPerMicron] - 20.0 - 2 * $ring_width - $ring_spacing}]
}
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offsets
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 30.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 30.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# tiles
# The tiles bring their supply up on Metal4 straps, which the top crosses with Metal5.
define_pdn_grid -name tile -macro -cells rsmp_tile -voltage_domains CORE
add_pdn_stripe -grid tile -layer Metal5 -width 3.0 -pitch 20.16 -offset 10.0
add_pdn_connect -grid tile -layers {Metal4 Metal5}
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

# SRAMs
# Turned SRAMs have their Metal4 supply stripes running east to west, broken 47 to 53 um from the
# pin edge (39 to 45 um on the offset store). The TopMetal1 straps that cross them are offset so
# that none ends on a stripe end, and both nets cross every stripe.
# The stripes are 4.42 um wide at a pitch of 8.84 um, so full via arrays from Metal4 to TopMetal1
# put a Metal5 pad over half the height of each SRAM, and signals that cross the SRAMs east to west
# on Metal5 had no track in whole rows of routing cells (global-route overflow 2,810, nearly all of it
# at zero capacity over the SRAMs). One row of cuts at each crossing leaves most of each stripe's
# height to Metal5 (overflow 134 on the same placement).
define_pdn_grid -name feeder_sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid feeder_sram -layer TopMetal1 -width 4.0 -pitch 30.0 -offset 11.0
add_pdn_connect -grid feeder_sram -layers {Metal4 TopMetal1} -max_rows 1
add_pdn_connect -grid feeder_sram -layers {TopMetal1 TopMetal2}

define_pdn_grid -name store_sram -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid store_sram -layer TopMetal1 -width 3.0 -pitch 12.0 -offset 2.0
add_pdn_connect -grid store_sram -layers {Metal4 TopMetal1} -max_rows 1
add_pdn_connect -grid store_sram -layers {TopMetal1 TopMetal2}

pdngen
write_db $build/3_pdn.odb
