source [file dirname [info script]]/setup.tcl

read_db $build/3_pdn.odb
read_libraries slow
read_sdc $::env(SDC)
set_top_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend loads [$iterm getInst]
    }
  }
  return [by_name $loads]
}

# Row under a point, as its y and orientation, so that a fixed cell sits legally.
proc row_at {x y} {
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$box yMin] [$row getOrient] [$box xMin] [$row getSpacing]]
    }
  }
  return [lrange $best 1 end]
}

# capture registers at the SRAM pins
# An SRAM output leaves about 1.3 ns after its 6.6 ns clock to output at the slow corner. The cell
# that reads each output, and the register behind it, are fixed in the row level with the pin,
# just outside the pin-edge keep-out, because the placer would pull them towards the tiles.
set keep_out 14.0
set fixed 0
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
  set macro_box [$macro getBBox]
  set faces_east [expr {[$macro getOrient] eq "R90"}]

  set pin_y [dict create]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    foreach load [input_loads [$iterm getNet]] {
      dict lappend pin_y $load [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
  }

  dict for {reader ys} $pin_y {
    set cells [list $reader]
    if {![is_flop $reader]} {
      foreach output [$reader getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set flops {}
        foreach load [input_loads [$output getNet]] {
          if {[is_flop $load]} { lappend flops $load }
        }
        if {[llength $flops] == 1} { lappend cells {*}$flops }
      }
    }

    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {$faces_east} {
      set x [expr {[$macro_box xMax] + round($keep_out * $dbu)}]
    } else {
      set cells [lreverse $cells]
      set width [tcl::mathop::+ {*}[lmap cell $cells {[$cell getMaster] getWidth}]]
      set x [expr {[$macro_box xMin] - round($keep_out * $dbu) - $width}]
    }
    lassign [row_at $x $y] row_y orientation row_x site
    set x [expr {$row_x + ($x - $row_x + ($faces_east ? $site - 1 : 0)) / $site * $site}]
    foreach cell $cells {
      $cell setOrient $orientation
      $cell setLocation $x $row_y
      $cell setPlacementStatus FIRM
      set x [expr {$x + [[$cell getMaster] getWidth]}]
      incr fixed
    }
  }
}
puts "capture cells fixed at SRAM pins: $fixed"

# root gate cluster
# The clock enters through the channel between tiles 1 and 2, and the root gates sit where that channel meets the
# band, so that only the trunk up the channel runs while they are closed. They are fixed in rows of six before
# global placement, which then places their enable logic. The enable registers and counters stay free, because
# they are clocked at the mean arrival and their terms come from every part of the die.
set west_tile [[$block findInst u_tile1] getBBox]
set east_tile [[$block findInst u_tile2] getBBox]
set cluster_x [expr {([$west_tile xMax] + [$east_tile xMin]) / 2}]
set cluster_y [expr {[$west_tile yMax] + round(8 * $dbu)}]
set roots [by_name [lmap inst [$block getInsts] {expr {[string match *_root.u_gate.u_cell [$inst getName]] ? $inst : [continue]}}]]
set column 0
set row_y $cluster_y
foreach inst $roots {
  set width [[$inst getMaster] getWidth]
  if {$column == 0} {
    lassign [row_at $cluster_x $row_y] y orientation row_x site
    set x [expr {$row_x + ($cluster_x - 3 * $width - $row_x) / $site * $site}]
  }
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
  if {[incr column] == 6} {
    set column 0
    set row_y [expr {$y + round(3.78 * $dbu)}]
  }
}
puts "root gate cluster: [llength $roots] gates fixed at ([ord::dbu_to_microns $cluster_x], [ord::dbu_to_microns $cluster_y]) um"

# The clock tree step adds about a hundred buffers and delay stages beside the gates, and with the band full round
# them the legalizer put the trunk's register buffer 800 um away in the channel between tiles 0 and 1. A soft
# blockage keeps global placement out of 120 x 60 um round the gates, which the legalizer may still fill.
set room [odb::dbBlockage_create $block [expr {$cluster_x - round(60 * $dbu)}] [$west_tile yMax] \
  [expr {$cluster_x + round(60 * $dbu)}] [expr {[$west_tile yMax] + round(60 * $dbu)}]]
$room setSoft

# The tree step's buffers that found no room in the band went into the upper ends of the 30 um channels between
# the tiles, and their nets, with no horizontal Metal4 and Metal5 tracks there, took detours of up to 5 mm at
# global route (1.9 ns of clock delay on one net). The channels' upper 300 um hold no cells, and the clock
# channel's upper 100 um none either, because the trunk runs up it.
for {set index 0} {$index < 3} {incr index} {
  set west [[$block findInst u_tile$index] getBBox]
  set east [[$block findInst u_tile[expr {$index + 1}]] getBBox]
  set depth [expr {round(($index == 1 ? 100 : 300) * $dbu)}]
  odb::dbBlockage_create $block [$west xMax] [expr {[$west yMax] - $depth}] [$east xMin] [$west yMax]
}

# Global placement stops at 30% overflow and leaves the rest to the legalizer, because the Nesterov
# loop diverges between 27% and 18% on this floorplan, with or without timing weights. It runs on one thread:
# at 8 threads the initial placement's conjugate gradient gave a different residual from its first iteration in
# each of two runs on one database, and one thread took no longer (50 s for the stage).
set_thread_count 1
global_placement -density 0.6 -pad_left 1 -pad_right 1 -overflow 0.3
set_thread_count $::env(THREADS)

# tie cells beside their loads
# Synthesis gives each constant input its own tie cell, and each tie has one load. Global placement, which
# stops at 30% overflow, left 2,004 of the 2,076 ties more than 200 um from their loads (median 465 um),
# nearly all of them ties of SRAM inputs, whose pins lie behind the pin-edge keep-out. Each tie now goes to
# its load: beside the keep-out level with an SRAM pin, on the load's cell, or on the port's pin; the
# legalizer then finds it a free site nearby.
proc tie_target {load} {
  set box [$load getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match *_p_odb__dbBTerm $load]} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] $y]
  }
  set inst [$load getInst]
  if {![[$inst getMaster] isBlock]} {
    return [$inst getLocation]
  }
  set macro_box [$inst getBBox]
  if {[$inst getOrient] eq "R90"} {
    return [list [expr {[$macro_box xMax] + round($::keep_out * $::dbu)}] $y]
  }
  return [list [expr {[$macro_box xMin] - round(($::keep_out + 2) * $::dbu)}] $y]
}
set ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set loads [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} {
    error "place: tie [$inst getName] has [llength $loads] loads"
  }
  lassign [tie_target [lindex $loads 0]] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  lassign [row_at $x $y] row_y orientation row_x site
  set x [expr {max($row_x, $row_x + ($x - $row_x) / $site * $site)}]
  $inst setOrient $orientation
  $inst setLocation $x $row_y
  incr ties
}
puts "ties placed beside their loads: $ties"

# one tie for neighbouring macro pins
# One tie then serves up to four pins of one value on one macro within 20 um of the first, because the cell's
# fanout limit is 8 and each pin's antenna diode below joins the tie's net too, so that no repair splits a tie's
# net. Synthesis gives the BIST and delay inputs of the SRAMs 2,076 ties of one load each. The pins of one tie lie
# in different Metal2 windows of the pin edge (sram_pin_windows), because the router joins pins of one net within
# a window on Metal2 along the edge, and the macro's own Metal2 behind each joined pin then counts against the one
# gate that Metal2 reaches: joined so, the Metal2 of A_BIST_ADDR[2], [3] and [7] (42.5 um2 in the macro) stands
# against the gate of A_BIST_ADDR[7] alone (0.2 um2), at a ratio of 217, and the diodes, outside the keep-out,
# join on Metal3 at the lowest.
set groups [dict create]
set windows [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tielo sg13g2_tiehi}} continue
  set net [[$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
  set load [lindex $loads 0]
  lassign [tie_target $load] x y
  set macro [$load getInst]
  set window [[$load getMTerm] getName]
  if {[string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    if {![dict exists $windows $macro]} {
      dict set windows $macro [sram_pin_windows $macro]
    }
    set window [dict get [dict get $windows $macro] $window]
  }
  dict lappend groups "[$macro getName] $master" [list $y $x $inst $net $load $window]
}
set reach [expr {20 * $dbu}]
set removed 0
dict for {key members} $groups {
  set members [lsort -integer -index 0 $members]
  while {[llength $members]} {
    lassign [lindex $members 0] first_y first_x keeper keeper_net first_load first_window
    set served 1
    set taken [list $first_window]
    set rest {}
    foreach member [lrange $members 1 end] {
      lassign $member y x inst net load window
      if {$served < 4 && abs($y - $first_y) + abs($x - $first_x) <= $reach && $window ni $taken} {
        $load disconnect
        $load connect $keeper_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr served
        incr removed
        lappend taken $window
      } else {
        lappend rest $member
      }
    }
    set members $rest
  }
}
puts "ties shared between neighbouring macro pins: $removed removed"

# antenna diodes at the SRAM inputs
# The SRAM abstract gives one gate and one partial area on Metal2 for each input, so check_antennas sees neither the
# gates behind a pin nor the macro's own wires, which take up to two fifths of the limit. Each connected input pin
# gets a diode fixed in the row level with it, just beyond the pin-edge keep-out and any capture cell there, after
# the ties are shared, whose nets they then join; the legalizer moves the placed cells off them.
fix_macro_pin_diodes sram_input_diode RM_IHPSG13_* $keep_out 40.0


# supplies of the buffers that placement added
global_connect

write_db $build/4_1_global_place.odb
