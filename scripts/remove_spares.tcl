read_db $::env(ODB)
set block [ord::get_db_block]

# islands by the centre of their cells, all of them or those in the west half of the die
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set west [expr {[info exists ::env(SIDE)] && $::env(SIDE) eq "west"}]
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d\d)_} [$inst getName] -> island]} {
    dict lappend islands $island $inst
  }
}

set removed {}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
dict for {island cells} $islands {
  set x0 Inf
  set x1 -Inf
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
  }
  if {$west && ($x0 + $x1) / 2.0 >= $middle} continue
  # the flow holds every spare cell dont_touch, which odb refuses to destroy
  foreach inst $cells {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  lappend removed $island
}
foreach net [$block getNets] {
  if {[regexp {^(spare_\d\d)_} [$net getName] -> island] && $island in $removed} {
    odb::dbNet_destroy $net
  }
}
puts "remove_spares: [llength $removed] of [dict size $islands] islands removed"
write_db $::env(OUTPUT)
