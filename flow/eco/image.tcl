# places of the changed top's cells, for flow/eco/picture.py
read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set file [open $::env(BUILD_DIR)/eco_start_cells.txt]
set start [dict create]
foreach line [split [string trim [read $file]] \n] {
  dict set start [lindex $line 0] 1
}
close $file

set output [open $::env(BUILD_DIR)/eco_cells.tsv w]
set die [$block getDieArea]
puts $output [join [list die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[dict exists $start $name]} {
    set kind start
  } else {
    set kind new
  }
  set box [$inst getBBox]
  puts $output [join [list $kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}
close $output
