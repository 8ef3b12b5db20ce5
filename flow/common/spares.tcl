# spare cell islands for metal-only changes
# Every object is created in island and kind order, and every search breaks ties by name, so that two builds
# give the same database.

set spare_kinds {
  flop0 sg13g2_sdfrbpq_1
  flop1 sg13g2_sdfrbpq_1
  gate sg13g2_slgcp_1
  nand0 sg13g2_nand2_2
  nand1 sg13g2_nand2_2
  nor0 sg13g2_nor2_2
  nor1 sg13g2_nor2_2
  inv0 sg13g2_inv_2
  inv1 sg13g2_inv_2
  mux sg13g2_mux2_2
  xor sg13g2_xor2_1
  aoi sg13g2_a21oi_2
  buffer0 sg13g2_buf_4
  buffer1 sg13g2_buf_4
  delay0 sg13g2_dlygate4sd3_1
  delay1 sg13g2_dlygate4sd3_1
  diode0 sg13g2_antennanp
  diode1 sg13g2_antennanp
}

# tied inputs
# The flops are held in reset with scan off, and the gate is closed, so a change enables the gate and rewires
# the flops. The nand inputs go high and every other logic input low.
set spare_low_pins {
  flop0 {D RESET_B SCD SCE} flop1 {D RESET_B SCD SCE} gate {GATE SCE}
  nor0 {A B} nor1 {A B} inv0 A inv1 A mux {A0 A1 S} xor {A B} aoi {A1 A2 B1}
  buffer0 A buffer1 A delay0 A delay1 A
}
set spare_high_pins {nand0 {A B} nand1 {A B}}
set spare_tie_fanout 8

proc spare_name {island kind} {
  return [format "spare_%02d_%s" $island $kind]
}

proc is_spare {inst} {
  return [regexp {^spare_[0-9][0-9]_} [$inst getName]]
}

# The clock of the functional flop nearest an island, traced up through clock gates and buffers to a root gate's
# output or a clock port, so that the island's gate sits on its neighbours' branch and not below their enables.
proc spare_clock_net {block x y} {
  set best ""
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [is_spare $inst]} continue
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
    set key [list [expr {hypot($dx, $dy)}] [$inst getName]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0] ||
        ([lindex $key 0] == [lindex $best 0] && [string compare [lindex $key 1] [lindex $best 1]] < 0)} {
      set best [list {*}$key $inst]
    }
  }
  set net [[[lindex $best 2] findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      error "spares: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match *_root.u_gate.u_cell [$driver getName]]} {
      return $net
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "spares: clock net [$net getName] is driven by $master"
    }
  }
}

# The row nearest a point that spans it, as its y, orientation, x origin and site width.
proc spare_row_at {block x y} {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$box yMin] [$row getOrient] [$box xMin] [[$row getSite] getWidth]]
    }
  }
  if {$best eq ""} {
    error "spares: no row at $x $y"
  }
  return [lrange $best 1 end]
}

# Islands at the points given in microns, in three rows around each point. Detailed placement legalizes them
# with the rest.
proc insert_spare_islands {points} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set held {}
  set island 0
  foreach point $points {
    lassign $point x_um y_um
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set clock [spare_clock_net $block $x $y]

    # cells
    set cells {}
    foreach {kind master_name} $::spare_kinds {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] [spare_name $island $kind]]
      dict set cells $kind $inst
    }

    # ties
    foreach {level pins master_name} [list low $::spare_low_pins sg13g2_tielo high $::spare_high_pins sg13g2_tiehi] {
      set loads {}
      foreach {kind names} $pins {
        foreach pin $names {
          lappend loads [[dict get $cells $kind] findITerm $pin]
        }
      }
      set count [expr {([llength $loads] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
      set output [expr {$level eq "low" ? "L_LO" : "L_HI"}]
      for {set tie 0} {$tie < $count} {incr tie} {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] [spare_name $island tie$level$tie]]
        set net [odb::dbNet_create $block [spare_name $island $level$tie]]
        [$inst findITerm $output] connect $net
        foreach iterm [lrange $loads [expr {$tie * $::spare_tie_fanout}] [expr {($tie + 1) * $::spare_tie_fanout - 1}]] {
          $iterm connect $net
        }
        lappend held $inst $net
        dict set cells tie$level$tie $inst
      }
    }

    # clock
    [[dict get $cells gate] findITerm CLK] connect $clock
    set gated [odb::dbNet_create $block [spare_name $island clock]]
    $gated setSigType CLOCK
    [[dict get $cells gate] findITerm GCLK] connect $gated
    foreach flop {flop0 flop1} {
      [[dict get $cells $flop] findITerm CLK] connect $gated
    }

    # placement in three rows around the point
    set width 0
    dict for {kind inst} $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set row_width [expr {$width / 3}]
    set row 0
    set used 0
    lassign [spare_row_at $block $x [expr {$y - $row_height}]] row_y orient row_x site
    set cell_x [expr {$row_x + ($x - $row_width / 2 - $row_x) / $site * $site}]
    dict for {kind inst} $cells {
      if {$used >= $row_width && $row < 2} {
        incr row
        set used 0
        lassign [spare_row_at $block $x [expr {$y + ($row - 1) * $row_height}]] row_y orient row_x site
        set cell_x [expr {$row_x + ($x - $row_width / 2 - $row_x) / $site * $site}]
      }
      $inst setOrient $orient
      $inst setLocation [expr {$cell_x + $used}] $row_y
      $inst setPlacementStatus PLACED
      incr used [[$inst getMaster] getWidth]
      if {![string match flop* $kind] && $kind ne "gate"} {
        lappend held $inst
      }
    }

    puts [format "spares: island %02d at %.1f %.1f, %d cells, gate on %s" $island $x_um $y_um [dict size $cells] [$clock getName]]
    incr island
  }

  # supplies first, since global_connect skips a dont_touch instance
  global_connect
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# The flops and gates are left free for the tree builder, which stops on a dont_touch sink (ODB-0370), and are
# held once the tree is built.
proc hold_spare_clocks {} {
  set block [ord::get_db_block]
  set held 0
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_[0-9][0-9]_clock$} [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spares: $held flops and gates held after the tree"
}

# The tree builder's latency balance finds no path through a closed gate to its flops (CTS-0179), and in the tile
# it then inserted 413 delay buffers where 59 served without spares, with a register clock pin at 180 ps of slew.
# Each spare gate's enable is therefore left open for the tree step and tied again after it.
proc open_spare_gates {} {
  set opened {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_[0-9][0-9]_gate$} [$inst getName]]} continue
    set pin [$inst findITerm GATE]
    set net [$pin getNet]
    lappend opened $pin $net
    $net setDoNotTouch 0
    $pin disconnect
  }
  return $opened
}

proc close_spare_gates {opened} {
  foreach {pin net} $opened {
    $pin connect $net
    $net setDoNotTouch 1
  }
  puts "spares: [expr {[llength $opened] / 2}] gate enables tied again after the tree"
}
