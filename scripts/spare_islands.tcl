# spare islands of a database as CSV, one row an island
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# the branch of a clock net: the net of the root gate or port above its buffers
proc branch {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

set islands [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9][0-9])_(.*)$} [$inst getName] -> island kind]} continue
  dict lappend islands $island $inst
}
if {[dict size $islands] == 0} {
  puts "FAIL spare_islands: no island in $::env(ODB)"
  exit 1
}

set out [open $::env(CSV) w]
puts $out "island,level,x_um,y_um,width_um,height_um,cells,gate_clock_net,branch"
foreach island [lsort [dict keys $islands]] {
  set members [dict get $islands $island]
  set x0 {}
  set y0 {}
  set x1 {}
  set y1 {}
  foreach inst $members {
    set box [$inst getBBox]
    lappend x0 [$box xMin]
    lappend y0 [$box yMin]
    lappend x1 [$box xMax]
    lappend y1 [$box yMax]
  }
  set left [tcl::mathfunc::min {*}$x0]
  set bottom [tcl::mathfunc::min {*}$y0]
  set right [tcl::mathfunc::max {*}$x1]
  set top [tcl::mathfunc::max {*}$y1]
  set gate [$block findInst ${island}_gate]
  if {$gate eq "NULL" || [[$gate findITerm CLK] getNet] eq "NULL"} {
    puts "FAIL spare_islands: $island has no clocked gate"
    exit 1
  }
  set clock [[$gate findITerm CLK] getNet]
  puts $out [format "%s,%s,%.1f,%.1f,%.1f,%.1f,%d,%s,%s" $island [$block getName] \
    [expr {($left + $right) / 2 / $dbu}] [expr {($bottom + $top) / 2 / $dbu}] \
    [expr {($right - $left) / $dbu}] [expr {($top - $bottom) / $dbu}] [llength $members] [$clock getName] \
    [branch $clock]]
}
close $out
puts "spare_islands: [dict size $islands] islands of [$block getName] in $::env(CSV)"

# cell outlines for the picture, spares as new cells
if {[info exists ::env(TSV)]} {
  set output [open $::env(TSV) w]
  set die [$block getDieArea]
  puts $output [join [list die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[regexp {^spare_[0-9][0-9]_} [$inst getName]]} {
      set kind new
    } else {
      set kind start
    }
    set box [$inst getBBox]
    puts $output [join [list $kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
  }
  close $output
}
