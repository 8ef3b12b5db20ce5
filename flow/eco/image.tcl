# places of the changed top's cells, for flow/eco/picture.py, with the used spare cells as the change's
read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set file [open $::env(USED)]
set used [dict create]
foreach name [split [string trim [read $file]] \n] {
  if {[$block findInst $name] eq "NULL"} {
    error "image: used spare cell $name is not in the database"
  }
  dict set used $name 1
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
  } elseif {[dict exists $used $name]} {
    set kind new
  } else {
    set kind start
  }
  set box [$inst getBBox]
  puts $output [join [list $kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}
close $output
