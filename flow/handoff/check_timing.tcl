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
# The spare cells' clock gate is tied off and their flops are held in reset, so their pins may be reported as
# unclocked or unconstrained. Those pins pass, and every other line of check_setup stands as a failure.
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
set sections {}
foreach line [split $report "\n"] {
  if {[string trim $line] eq ""} continue
  if {[string match "Warning:*" $line] || ![llength $sections]} {
    lappend sections [list $line]
  } else {
    lset sections end [concat [lindex $sections end] [list $line]]
  }
}
set failed_sections 0
foreach section $sections {
  set others {}
  set spares 0
  foreach line [lrange $section 1 end] {
    if {[regexp {^(u_tile\d+/)?spare_\d\d_\w+/\w+$} [string trim $line]]} {
      incr spares
    } else {
      lappend others $line
    }
  }
  if {$spares && ![llength $others]} {
    puts "check: $spares pins of spare cells pass ([string trim [string range [lindex $section 0] 8 end]])"
    continue
  }
  puts [join [concat [list [lindex $section 0]] $others] "\n"]
  if {$spares} {
    puts "check: $spares pins of spare cells left out of the list above"
  }
  incr failed_sections
}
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
if {$failed_sections} {
  puts "FAIL check_timing: $failed_sections warnings of check_setup beyond the spare cells"
  exit 1
}
