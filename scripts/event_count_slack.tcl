# worst setup path into the event counts at the slow corner, on placement estimates or on a given extraction
source $::env(FLOW_DIR)/top/setup.tcl

read_db $::env(DB)
read_libraries slow
set_top_layers
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
read_sdc $::env(SDC)

set flops [get_cells -filter "ref_name =~ sg13g2_sdfrbpq*" *event_count*]
if {[llength $flops] == 0} {
  puts "FAIL event_count_slack: no event count register in $::env(DB)"
  exit 1
}
# slack read from the pins, since get_property on a path end crashed the timer (signal 11)
set pins [get_pins -of_objects $flops -filter "name == D"]
report_checks -path_delay max -to $pins -format full_clock_expanded
set worst [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
puts [format "event_count_slack: %d registers, worst setup slack %.3f ns" [llength $flops] $worst]
