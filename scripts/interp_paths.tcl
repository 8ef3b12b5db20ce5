source flow/top/setup.tcl

read_db $::env(ODB)
read_libraries slow
read_sdc $::env(SDC)
set_top_layers
estimate_parasitics -placement

# interpolator flops
set flops [get_cells -quiet {u_offsets.u_interp.*$_DFF*}]
puts "interpolator flops [llength $flops]"

# worst path into each register group
set groups {dx_operand dy_operand operand_weight dx_low dy_low dx_high dy_high dx_product dy_product dx_first dy_first
  dx_sum dy_sum dmin dmax edge_left edge_weight edge_slope slope_left slope_weight scale_low scale_high
  scale_left floor_left floor_product g_tile*.start_floor g_tile*.end_floor g_tile*.word}
foreach group $groups {
  set ends [get_cells -quiet "u_offsets.u_interp.${group}*"]
  if {[llength $ends] == 0} continue
  set path [lindex [find_timing_paths -from $flops -to $ends -path_delay max] 0]
  if {$path eq ""} continue
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts [format "%-22s from %-48s arrival %.3f ns slack %.3f ns" $group \
    [get_full_name [get_property $path startpoint]] $arrival [get_property $path slack]]
}

# the tiles' bus registers keep the names of the top's prm_data ports
set words [get_cells -quiet {prm_data*$_DFF*}]
set path [lindex [find_timing_paths -to [get_pins -of_objects $words -filter "name == D"] -path_delay max -sort_by_slack] 0]
puts [format "%-22s from %-48s arrival %.3f ns slack %.3f ns" prm_data [get_full_name [get_property $path startpoint]] \
  [get_property [lindex [get_property $path points] end] arrival] [get_property $path slack]]

# worst setup path into any interpolator register or bus register, and the worst recovery of their resets
foreach {check pin} {setup D recovery RESET_B} {
  set pins [get_pins -quiet -of_objects [concat $flops $words] -filter "name == $pin"]
  set path [lindex [find_timing_paths -to $pins -path_delay max -sort_by_slack] 0]
  puts [format "every interpolator endpoint, %s: worst slack %.3f ns, from %s to %s" $check \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

report_checks -from $flops -to $flops -path_delay max -group_path_count 5 -format end
report_checks -from $flops -to $flops -path_delay max -fields {fanout}
