source $::env(FLOW_DIR)/common/platform.tcl

set corner $::env(CORNER)
set macros [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : {}}]
set blocks [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
foreach lib [concat [liberty_files $corner $macros] $blocks] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# linked instances
set instances [get_cells *]
set unlinked 0
foreach inst $instances {
  if {[get_property $inst liberty_cell] eq ""} {
    puts "unlinked: [get_full_name $inst] ([get_property $inst ref_name])"
    incr unlinked
  }
}
puts "check: [llength $instances] instances, $unlinked without a Liberty cell"

read_sdc $::env(SDC)
read_spef $::env(SPEF)

# constraints and slack
check_setup -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# paths at the macro pins
foreach name [expr {[info exists ::env(THROUGH)] ? $::env(THROUGH) : {}}] {
  set pin [get_pins $name]
  if {[get_property $pin direction] eq "input"} {
    report_checks -path_delay min_max -to $pin -format end
  } else {
    report_checks -path_delay min_max -through $pin -format end
  }
}

if {$unlinked} {
  puts "FAIL check_timing: $unlinked instances without a Liberty cell"
  exit 1
}
