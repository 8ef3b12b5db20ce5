foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design rsmp_top

# parasitics
if {$::env(SPEF_TOP) eq ""} {
  puts "parasitics: none read, loads are pin capacitance only"
} else {
  read_spef $::env(SPEF_TOP)
  foreach tile [get_cells * -filter "ref_name == rsmp_tile"] {
    read_spef -path [get_full_name $tile] $::env(SPEF_TILE)
  }
}

read_sdc $::env(SDC)

# idle window, then the full-load window
foreach {test saif} [list idle $::env(SAIF_IDLE) workload $::env(SAIF_LOAD)] {
  read_saif -scope $::env(SCOPE) $saif
  puts "activity $test:"
  report_activity_annotation
  report_power
  report_power -format json > $::env(REPORTS)/${test}_power.json
}
