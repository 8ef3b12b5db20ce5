foreach name {ODB LIMIT} {
  if {![info exists ::env($name)]} {
    puts "FAIL spare_reach: $name is not set"
    exit 1
  }
}
if {![file exists $::env(ODB)]} {
  puts "FAIL spare_reach: missing $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(LIMIT)
set kinds {
  flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 gate sg13g2_slgcp_1 nand0 sg13g2_nand2_2 nand1 sg13g2_nand2_2
  nor0 sg13g2_nor2_2 nor1 sg13g2_nor2_2 inv0 sg13g2_inv_2 inv1 sg13g2_inv_2 mux sg13g2_mux2_2 xor sg13g2_xor2_1
  aoi sg13g2_a21oi_2 buffer0 sg13g2_buf_4 buffer1 sg13g2_buf_4 delay0 sg13g2_dlygate4sd3_1
  delay1 sg13g2_dlygate4sd3_1 diode0 sg13g2_antennanp diode1 sg13g2_antennanp
}
set failures {}

# spare cells in use
# A used spare cell keeps its name, but it is a functional cell, so it must lie within reach of an island and
# is left out of its own island.
source [file join [file dirname [info script]] used_spares.tcl]
set used [used_spares spare_reach]
lappend failures {*}[spare_list_failures $block $used]

# spare cells by island
set islands [dict create]
set contents [dict create]
set taken [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {$name in $used} {
    if {[regexp {^spare_(\d\d)_(\w+)$} $name -> island kind]} {
      dict lappend taken $island [regsub {\d+$} $kind ""]
    }
    continue
  }
  if {![regexp {^spare_(\d\d)_(\w+)$} $name -> island kind]} {
    lappend failures "instance $name does not follow the spare naming"
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^tielow\d+$} $kind]} {
    set expected sg13g2_tielo
  } elseif {[regexp {^tiehigh\d+$} $kind]} {
    set expected sg13g2_tiehi
  } elseif {[dict exists $kinds $kind]} {
    set expected [dict get $kinds $kind]
  } else {
    lappend failures "instance $name does not follow the spare naming"
    continue
  }
  if {$master ne $expected} {
    lappend failures "spare $name is a $master, not a $expected"
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend failures "spare $name is not placed"
    continue
  }
  dict lappend contents $island [regsub {\d+$} $kind ""]
  set box [$inst getBBox]
  if {![dict exists $islands $island]} {
    dict set islands $island [list 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $islands $island] count x0 y0 x1 y1
  dict set islands $island [list [incr count] [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}

# every island holds the full set less its used cells, with at least one tie cell of each kind
set full [dict create tielow 1 tiehigh 1]
foreach kind [dict keys $kinds] {
  dict incr full [regsub {\d+$} $kind ""]
}
set centres {}
foreach island [lsort [dict keys $islands]] {
  set held [dict create]
  foreach base [dict get $contents $island] {
    dict incr held $base
  }
  foreach base [expr {[dict exists $taken $island] ? [dict get $taken $island] : {}}] {
    dict incr held $base
  }
  dict for {base count} $full {
    set found [expr {[dict exists $held $base] ? [dict get $held $base] : 0}]
    if {$found < $count} {
      lappend failures "island spare_$island holds $found $base cells, not $count"
    }
  }
  lassign [dict get $islands $island] count x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  lappend centres spare_$island $x $y
  puts [format "island spare_%s at %9.2f %9.2f um, %2d cells" $island $x $y $count]
}

# distance of every standard cell of the level to its nearest island
# Macros and hardened blocks, fillers (sg13g2_fill_*), decaps (sg13g2_decap_*) and end caps are left out, and so
# are the unused spare cells. Ties, antenna diodes and used spare cells count.
set cells 0
set worst_distance -1.0
set worst_cell ""
set worst_island ""
set over 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} continue
  if {[string match spare_* $name] && $name ni $used} continue
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend failures "cell $name is not placed"
    continue
  }
  incr cells
  if {![llength $centres]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest ""
  set distance 0.0
  foreach {island island_x island_y} $centres {
    set d [expr {hypot($x - $island_x, $y - $island_y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $island
      set distance $d
    }
  }
  if {$distance > $limit} {
    incr over
  }
  if {$distance > $worst_distance} {
    set worst_distance $distance
    set worst_cell "$name ([$master getName]) at [format {%.2f %.2f} $x $y] um"
    set worst_island $nearest
  }
}

if {![dict size $islands]} {
  lappend failures "no spare island found"
}
if {!$cells} {
  lappend failures "no standard cell found"
}
if {$over} {
  lappend failures "$over cells lie more than $limit um from every island"
}
puts "spare_reach: [dict size $islands] islands, $cells cells"
if {$worst_cell ne ""} {
  puts [format "spare_reach: worst %s, %.2f um from %s" $worst_cell $worst_distance $worst_island]
}
foreach failure [lrange $failures 0 49] {
  puts "spare_reach: $failure"
}
if {[llength $failures]} {
  puts "FAIL spare_reach: [llength $failures] failures, limit $limit um"
  exit 1
}
puts [format "PASS spare_reach: every cell within %.2f um of an island, limit %s um" $worst_distance $limit]
