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

# clock network cells by name
# Escaped names hold brackets, which get_cells would take for a pattern, so the cells are matched by full name.
set wanted [dict create]
set names [open $::env(CLOCK_CELLS)]
foreach line [split [read $names] "\n"] {
  if {$line ne ""} {
    dict set wanted $line 1
  }
}
close $names
set clock_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[dict exists $wanted [string map {\\ {}} [get_full_name $cell]]]} {
    lappend clock_cells $cell
  }
}
puts "clock cells: [llength $clock_cells] of [dict size $wanted] found"

# idle window, then the full-load window
foreach {test saif} [list idle $::env(SAIF_IDLE) workload $::env(SAIF_LOAD)] {
  read_saif -scope $::env(SCOPE) $saif
  puts "activity $test:"
  report_activity_annotation
  report_power -digits 5
  report_power -digits 5 -format json > $::env(REPORTS)/$::env(CORNER)_${test}_power.json
  report_power -digits 5 -instances $clock_cells -format json > $::env(REPORTS)/$::env(CORNER)_${test}_clock.json
}
