proc report_stage {stage} {
  set build $::env(BUILD_DIR)
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "%s: %s setup slack %.3f tns %.3f, hold slack %.3f tns %.3f ns" $stage $name \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  report_design_area
  puts "$stage: instances [llength [[ord::get_db_block] getInsts]]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -format full_clock_expanded \
    > $build/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -format full_clock_expanded \
    > $build/${stage}_hold.rpt
}
