source $::env(FLOW_DIR)/common/platform.tcl

set corner $::env(CORNER)
set macros [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : {}}]
set blocks [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
foreach lib [concat [liberty_files $corner $macros] $blocks] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# spare cells in use
# A spare cell left out of the list must have every input but the clock open or on a spare tie cell, as its island
# left it, and a listed cell with inputs must have one that is not.
source [file join [file dirname [info script]] .. .. scripts used_spares.tcl]
set used [used_spares check_timing]
set listing {}
foreach name $used {
  set cell [get_cells -quiet $name]
  if {![llength $cell]} {
    lappend listing "used spare cell $name is not in the netlist"
  } elseif {![regexp {^spare_\d\d_} $name]} {
    lappend listing "used spare cell $name is not a spare cell"
  }
}
foreach name [lsort [lmap cell [get_cells -quiet spare_*] {get_full_name $cell}]] {
  set inputs 0
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    incr inputs
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {{} NULL}} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1 && [regexp {^spare_\d\d_tie(low|high)\d+/} [get_full_name $drivers]]} continue
    lappend pins [list [get_full_name $pin] [get_full_name $net]]
  }
  if {$name ni $used && [llength $pins]} {
    lassign [lindex [lsort -index 0 $pins] 0] pin net
    lappend listing "spare cell $name is not in the used list, but its pin $pin is on $net"
  } elseif {$name in $used && $inputs && ![llength $pins]} {
    lappend listing "used spare cell $name has every input open or tied as its island left it"
  }
}
foreach failure $listing {
  puts "spares: $failure"
}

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
# unclocked or unconstrained. Those pins pass, unless their cell is in use, and every other line of check_setup
# stands as a failure.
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
    if {[regexp {^(u_tile\d+/)?(spare_\d\d_\w+)/\w+$} [string trim $line] -> tile spare] && ($tile ne "" || $spare ni $used)} {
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
if {[llength $listing]} {
  puts "FAIL check_timing: [llength $listing] spare cells do not match the list of used spare cells"
  exit 1
}
if {$failed_sections} {
  puts "FAIL check_timing: $failed_sections warnings of check_setup beyond the spare cells"
  exit 1
}
