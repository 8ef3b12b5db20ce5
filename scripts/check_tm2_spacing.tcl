# TopMetal2 lines wider than 5 um need 5 um to any TopMetal2 line that runs beside them for more
# than 50 um (TM2.bR in the SG13G2 layout rules). Reads the database given by DB and exits with 1
# on a violation.
#   DB=build/top/3_pdn.odb openroad -exit -no_init scripts/check_tm2_spacing.tcl

set wide_width 5.0
set min_space 5.0
set min_run 50.0

if {![info exists ::env(DB)]} {
  puts "FAIL tm2_spacing: no database (set DB)"
  exit 1
}
if {![file exists $::env(DB)]} {
  puts "FAIL tm2_spacing: missing $::env(DB)"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set wide_width [expr {round($wide_width * $dbu)}]
set min_space [expr {round($min_space * $dbu)}]
set min_run [expr {round($min_run * $dbu)}]

proc add_box {x0 y0 x1 y1 owner} {
  lappend ::shapes [list $x0 $y0 $x1 $y1 $owner]
}

# shapes
# Signal wires are not read, because the top routes no higher than Metal5 and check_floorplan
# holds every signal wire to that.
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $layer} {
            add_box [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] [$net getName]
          }
        }
      } elseif {[$box getTechLayer] eq $layer} {
        add_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        add_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set transform [$inst getTransform]
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne $layer} continue
    set rect [odb::Rect]
    $box getBox $rect
    $transform apply $rect
    add_box [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$inst getName]
  }
}

# True if the rectangle is covered by the union of the given shapes, so that two shapes that
# face each other across it are one polygon there.
proc covered {rect others} {
  set left [list $rect]
  foreach other $others {
    lassign $other ox0 oy0 ox1 oy1
    set next {}
    foreach piece $left {
      lassign $piece x0 y0 x1 y1
      if {$ox1 <= $x0 || $ox0 >= $x1 || $oy1 <= $y0 || $oy0 >= $y1} {
        lappend next $piece
        continue
      }
      if {$oy1 < $y1} { lappend next [list $x0 $oy1 $x1 $y1] }
      if {$oy0 > $y0} { lappend next [list $x0 $y0 $x1 $oy0] }
      set cy0 [expr {max($y0, $oy0)}]
      set cy1 [expr {min($y1, $oy1)}]
      if {$ox0 > $x0} { lappend next [list $x0 $cy0 $ox0 $cy1] }
      if {$ox1 < $x1} { lappend next [list $ox1 $cy0 $x1 $cy1] }
    }
    set left $next
    if {![llength $left]} { return 1 }
  }
  return 0
}

# pairs
set count [llength $shapes]
set violations 0
set closest ""
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $shapes $i] ax0 ay0 ax1 ay1 a_owner
  set a_width [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $shapes $j] bx0 by0 bx1 by1 b_owner
    set b_width [expr {min($bx1 - $bx0, $by1 - $by0)}]
    if {$a_width <= $wide_width && $b_width <= $wide_width} continue
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_y > 0 && $gap_x < 0} {
      set space $gap_y
      set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set gap [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
    } elseif {$gap_x > 0 && $gap_y < 0} {
      set space $gap_x
      set run [expr {min($ay1, $by1) - max($ay0, $by0)}]
      set gap [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
    } else {
      continue
    }
    if {$run <= $min_run} continue
    if {$closest eq "" || $space < $closest} {
      set closest $space
    }
    if {$space >= $min_space} continue
    if {[covered $gap [lreplace [lreplace $shapes $j $j] $i $i]]} continue
    incr violations
    if {$violations <= 20} {
      puts [format "FAIL tm2_spacing: %.3f um over %.1f um between %s (%s) and %s (%s)" \
        [expr {double($space) / $dbu}] [expr {double($run) / $dbu}] \
        $a_owner [lmap value [list $ax0 $ay0 $ax1 $ay1] {expr {double($value) / $dbu}}] \
        $b_owner [lmap value [list $bx0 $by0 $bx1 $by1] {expr {double($value) / $dbu}}]]
    }
  }
}

if {$closest eq ""} {
  set closest_text "no wide line has a parallel neighbour"
} else {
  set closest_text [format "closest parallel neighbour of a wide line %.3f um" [expr {double($closest) / $dbu}]]
}
if {$violations} {
  puts "FAIL tm2_spacing: $violations violations in $count shapes, $closest_text"
  exit 1
}
puts "PASS tm2_spacing: $count shapes, $closest_text"
