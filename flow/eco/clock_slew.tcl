# worst slew on the clock trees below the spare clock gates that a change opened, at one corner
source $::env(FLOW_DIR)/top/setup.tcl

set corner $::env(CORNER)
read_db $::env(DB)
read_libraries $corner
set_top_layers
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set block [ord::get_db_block]

proc pin_slew {iterm} {
  return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
}

# input pins below a net, through clock buffers
proc tree_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend pins $iterm
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pins {*}[tree_pins [[$inst findITerm X] getNet]]
    }
  }
  return $pins
}

set file [open $::env(USED)]
set gates [lsearch -all -inline -regexp [split [read $file] \n] {^spare_[0-9]+_gate$}]
close $file
if {![llength $gates]} {
  puts "FAIL clock_slew: no used spare clock gate in $::env(USED)"
  exit 1
}
foreach name $gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    puts "FAIL clock_slew: $name is not in the database"
    exit 1
  }
  set pins [tree_pins [[$gate findITerm GCLK] getNet]]
  set worst 0
  set worst_pin ""
  foreach iterm $pins {
    set slew [pin_slew $iterm]
    if {![string is double -strict $slew]} {
      puts "FAIL clock_slew: no slew at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      exit 1
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  puts [format "clock_slew: %s %s, %d pins, worst %.3f ns at %s" $corner $name [llength $pins] $worst $worst_pin]
}
