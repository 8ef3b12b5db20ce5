# Antenna diodes beside gates and beside macro pins.
#
# check_antennas sees neither the metal that a parent level joins to an input of a hardened block nor the gates and
# wires inside a macro, and it counts a driver's diffusion that only a higher metal joins. A diode that stands beside
# a gate is joined to it on the lowest metals, so every wire that later reaches the gate, from this level or a
# parent's, meets the diode on the same layer.

# every input of a standard cell on the nets, other than a diode's own
proc gate_inputs {nets} {
  set inputs {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
      lappend inputs $iterm
    }
  }
  return $inputs
}

# the block's input ports with a net, and their nets, without the supplies
proc input_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend ports $bterm
  }
  return $ports
}

proc input_port_nets {} {
  return [lmap bterm [input_ports] {$bterm getNet}]
}

# A new diode named <prefix>_<n> at x y (dbu), on net.
proc new_diode {prefix net x y orient} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
  set diode [odb::dbInst_create $block $master ${prefix}_$index]
  [$diode findITerm A] connect $net
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $diode
}

# fixed cells beside a point
# fixed_rows notes the rows, the sites that fixed cells take and the hard placement blockages; place_fixed_near then
# fixes a cell at the free position nearest a point (dbu), among the six row segments nearest it that come within
# reach (um) of it, and within reach along each row, towards direction (1 east only, -1 west only, 0 either way). It
# fails when no position is free.
proc fixed_rows {} {
  set block [ord::get_db_block]
  set ::fixed_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::fixed_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient] [$box yMax]]
  }
  set ::fixed_taken [dict create]
  set ::fixed_blocked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend ::fixed_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    dict lappend ::fixed_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend ::fixed_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc fixed_site_free {y low high} {
  if {[dict exists $::fixed_taken $y]} {
    foreach span [dict get $::fixed_taken $y] {
      if {$low < [lindex $span 1] && $high > [lindex $span 0]} { return 0 }
    }
  }
  return 1
}

proc fixed_site_blocked {low bottom high top} {
  foreach box $::fixed_blocked {
    lassign $box x1 y1 x2 y2
    if {$low < $x2 && $high > $x1 && $bottom < $y2 && $top > $y1} { return 1 }
  }
  return 0
}

proc place_fixed_near {inst x y direction reach} {
  set width [[$inst getMaster] getWidth]
  set limit [expr {round($reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  # row segments that reach within reach of x, nearest first
  set rows [lsort -integer -index 0 [lmap row $::fixed_rows {
    if {[lindex $row 2] < $x - $limit || [lindex $row 1] > $x + $limit} continue
    list [expr {abs(([lindex $row 0] + [lindex $row 5]) / 2 - $y)}] {*}$row
  }]]
  set best ""
  foreach row [lrange $rows 0 5] {
    lassign $row dy row_y row_x0 row_x1 site orient row_top
    set start [expr {$row_x0 + ($x - $row_x0) / $site * $site}]
    for {set step 0} {$step * $site <= $limit} {incr step} {
      set found ""
      foreach sign {1 -1} {
        if {($step == 0 && $sign < 0) || $direction * $sign < 0} continue
        set cx [expr {$start + $sign * $step * $site}]
        if {$cx < $row_x0 || $cx + $width > $row_x1} continue
        if {![fixed_site_free $row_y $cx [expr {$cx + $width}]]} continue
        if {[fixed_site_blocked $cx $row_y [expr {$cx + $width}] $row_top]} continue
        set found $cx
        break
      }
      if {$found ne ""} {
        set distance [expr {hypot($found - $x, $dy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $found $row_y $orient]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "diodes: no free site for [$inst getName] within $reach um of ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
  }
  lassign $best distance cx cy orient
  $inst setOrient $orient
  $inst setLocation $cx $cy
  $inst setPlacementStatus FIRM
  dict lappend ::fixed_taken $cy [list $cx [expr {$cx + $width}]]
  return [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# fixed diodes and buffers at the block's input pins
# fix_pin_diodes fixes a diode in the free sites nearest each input pin. fix_input_buffers fixes beside its pin the
# gate of each input that no clock enters and whose net has one gate, and keeps the net from any later buffering,
# since a repair that buffered the port would hand the diode to the new buffer's output. Each runs before global
# placement, or before a legalization that then moves the placed cells off the fixed ones, and returns the farthest
# distance (um) from a pin.
proc pin_centre {bterm} {
  set pin [$bterm getBBox]
  return [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
}

# The diode of a clock input stays unconnected until connect_clock_pin_diodes joins it after the clock tree, because
# the tree builder's latency balancing stops the session on a clock net with a diode (signal 11 in
# LatencyBalancer::buildGraph); it is named clock_pin_diode_<port>.
proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

proc clock_pin_diode_name {port} {
  return clock_pin_diode_[regsub -all {[^A-Za-z0-9_]} $port _]
}

proc fix_pin_diodes {prefix reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set clocks [clock_ports]
  fixed_rows
  set worst 0.0
  set ports [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [input_ports]]
  foreach bterm $ports {
    lassign [pin_centre $bterm] x y
    if {[lsearch -exact $clocks [$bterm getName]] >= 0} {
      set diode [odb::dbInst_create $block $master [clock_pin_diode_name [$bterm getName]]]
    } else {
      set diode [new_diode $prefix [$bterm getNet] $x $y R0]
    }
    set worst [expr {max($worst, [place_fixed_near $diode $x $y 0 $reach])}]
  }
  puts [format "diodes: %d fixed beside the input pins, the farthest %.1f um" [llength $ports] $worst]
  return $worst
}

proc connect_clock_pin_diodes {} {
  set block [ord::get_db_block]
  set clocks [clock_ports]
  set count 0
  foreach bterm [input_ports] {
    if {[lsearch -exact $clocks [$bterm getName]] < 0} continue
    set diode [$block findInst [clock_pin_diode_name [$bterm getName]]]
    if {$diode eq "NULL"} {
      error "diodes: no diode [clock_pin_diode_name [$bterm getName]] beside clock input [$bterm getName]"
    }
    [$diode findITerm A] connect [$bterm getNet]
    incr count
  }
  puts "diodes: $count clock input diodes joined to their nets"
}

proc fix_input_buffers {reach} {
  set clock_ports [clock_ports]
  fixed_rows
  set worst 0.0
  set buffers 0
  set ports [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [input_ports]]
  foreach bterm $ports {
    set net [$bterm getNet]
    set inputs [gate_inputs [list $net]]
    if {[lsearch -exact $clock_ports [$bterm getName]] >= 0 || [llength $inputs] != 1} continue
    lassign [pin_centre $bterm] x y
    set worst [expr {max($worst, [place_fixed_near [[lindex $inputs 0] getInst] $x $y 0 $reach])}]
    $net setDoNotTouch 1
    incr buffers
  }
  puts [format "diodes: %d input buffers fixed beside their pins, the farthest %.1f um" $buffers $worst]
  return $worst
}

# A fixed diode beside each connected input pin of the macros whose master matches pattern, in the row level with
# the pin and just beyond the keep-out (um) of the pin edge: east of a macro turned R90, west of any other, and
# further out where fixed cells already stand. Each diode keeps the pin that it guards in its property 'guards'
# (instance and pin name), so that rejoin_macro_pin_diodes can follow the pin onto a new net. The farthest
# distance (um) from the first position is returned.
proc fix_macro_pin_diodes {prefix pattern keep_out reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set gap [expr {round($keep_out * [$block getDbUnitsPerMicron])}]
  fixed_rows
  set count 0
  set worst 0.0
  foreach macro [$block getInsts] {
    if {![string match $pattern [[$macro getMaster] getName]]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {[$macro getOrient] eq "R90"} {
        set x [expr {[$box xMax] + $gap}]
        set direction 1
      } else {
        set x [expr {[$box xMin] - $gap - [$master getWidth]}]
        set direction -1
      }
      set diode [new_diode $prefix $net $x $y R0]
      odb::dbStringProperty_create $diode guards [list [$macro getName] [[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [place_fixed_near $diode $x $y $direction $reach])}]
      incr count
    }
  }
  puts [format "diodes: %d fixed beside the input pins of the %s macros, the farthest %.1f um beyond the keep-out" \
    $count $pattern $worst]
  return $worst
}

# The macro pin that a diode guards, or NULL for a diode that guards none.
proc guarded_pin {diode} {
  set property [odb::dbStringProperty_find $diode guards]
  if {$property eq "NULL"} {
    return NULL
  }
  lassign [$property getValue] macro_name pin_name
  set macro [[ord::get_db_block] findInst $macro_name]
  if {$macro eq "NULL" || [set iterm [$macro findITerm $pin_name]] eq "NULL"} {
    error "diodes: [$diode getName] guards $macro_name/$pin_name, which the design does not hold"
  }
  return $iterm
}

# Every diode that guards a macro pin is joined to the net that now reaches the pin, since a repair that buffers
# or splits a net, or a fanout split, leaves the pin behind a new buffer and its fixed diode on the net before it.
# Each stage that can buffer, split or merge nets calls it after its last such change. The nets that a diode left
# or joined are returned, for routing again. A net kept from changes is released for the connection.
proc rejoin_macro_pin_diodes {} {
  set touched {}
  set joined 0
  foreach diode [[ord::get_db_block] getInsts] {
    if {[[$diode getMaster] getType] ne "CORE_ANTENNACELL"} continue
    set pin [guarded_pin $diode]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    set anode [$diode findITerm A]
    set old [$anode getNet]
    if {$net eq "NULL" || $old eq $net} continue
    foreach changed [list $old $net] {
      if {$changed eq "NULL"} continue
      lappend touched $changed
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
      set kept_old [$old isDoNotTouch]
      $old setDoNotTouch 0
      $anode disconnect
      $old setDoNotTouch $kept_old
    }
    $anode connect $net
    $net setDoNotTouch $kept
    incr joined
  }
  puts "diodes: $joined macro pin diodes joined again to the nets of their pins"
  return [lsort -unique $touched]
}

# One diode beside each gate input, in the gate's row, east of it. The list of new diodes is returned.
proc diodes_beside_gates {prefix iterms} {
  set diodes {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lappend diodes [list [new_diode $prefix [$iterm getNet] [$box xMax] [$box yMin] [$inst getOrient]] $iterm]
  }
  return $diodes
}

# Legalizes the new diodes alone: every other placed cell is locked meanwhile.
proc legalize_diodes {pairs} {
  set moving [lmap pair $pairs {lindex $pair 0}]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {1000 200}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The largest distance (um) from a diode to the pin that it guards, printed with the number beyond the limit, which
# the final check of scripts/diode_check.tcl judges.
proc diode_distance {pairs limit what} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set worst 0.0
  set beyond 0
  foreach pair $pairs {
    lassign $pair diode iterm
    set a [$diode getBBox]
    set b [$iterm getBBox]
    set dx [expr {max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]))}]
    set dy [expr {max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]))}]
    set distance [expr {hypot($dx, $dy) / $dbu}]
    if {$distance > $limit} {
      puts [format "diodes: %s stands %.1f um from %s/%s, over %.1f um" [$diode getName] $distance \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $limit]
      incr beyond
    }
    set worst [expr {max($worst, $distance)}]
  }
  puts [format "diodes: %d %s, the farthest %.1f um from its pin, %d beyond %.1f um" [llength $pairs] $what $worst \
    $beyond $limit]
  return $worst
}

# gates behind the inputs after a repair
# The repairs and the fanout split of the stages after the clock tree can put a new gate on an input's net, such as
# a buffer towards the tiles, and an input also reaches gates that got no diode at placement, such as a clock's
# root gate. Each gate input on an input's net without a diode of the same net within 20 um gets one beside it,
# legalized alone. Where the legalizer finds no free site within limit (um) of the gate, as in a dense strip, the
# gate and its diode move together to the nearest free span in which both fit, unless the gate is fixed or a
# clock enters it. The nets kept from buffering are released for the connection. It returns the nets of the
# gates that moved; the nets of the new diodes are new connections, which each stage routes.
proc guard_input_gates {prefix limit} {
  set block [ord::get_db_block]
  set nets [input_port_nets]
  set kept [lmap net $nets {expr {[$net isDoNotTouch] ? $net : [continue]}}]
  foreach net $kept { $net setDoNotTouch 0 }
  set pairs [diodes_beside_gates $prefix [inputs_without_diode $nets 20.0]]
  foreach net $kept { $net setDoNotTouch 1 }
  if {![llength $pairs]} {
    puts "diodes: every gate behind an input has a diode within 20 um"
    return {}
  }
  legalize_diodes $pairs
  set clock_nets [lmap port [clock_ports] {[$block findBTerm $port] getNet}]
  set far {}
  foreach pair $pairs {
    lassign $pair diode iterm
    set gate [$iterm getInst]
    if {[pair_distance $diode $iterm] <= $limit} continue
    if {[lsearch -exact $clock_nets [$iterm getNet]] >= 0 || [$gate getPlacementStatus] ne "PLACED"} continue
    lappend far $pair
  }
  set moved {}
  if {[llength $far]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    foreach pair $far {
      lassign $pair diode iterm
      set gate [$iterm getInst]
      $gate setPlacementStatus PLACED
      $diode setPlacementStatus PLACED
    }
    fixed_rows
    foreach pair $far {
      lassign $pair diode iterm
      set gate [$iterm getInst]
      set width [expr {[[$gate getMaster] getWidth] + [[$diode getMaster] getWidth]}]
      lassign [$gate getLocation] x y
      set from [pair_distance $diode $iterm]
      set span [free_span_near $x $y $width 300.0]
      if {$span eq ""} {
        error "diodes: no free span for [$gate getName] and its diode within 300 um"
      }
      lassign $span distance cx cy orient
      $gate setOrient $orient
      $gate setLocation $cx $cy
      $diode setOrient $orient
      $diode setLocation [expr {$cx + [[$gate getMaster] getWidth]}] $cy
      dict lappend ::fixed_taken $cy [list $cx [expr {$cx + $width}]]
      $gate setPlacementStatus PLACED
      $diode setPlacementStatus PLACED
      lassign [$gate getLocation] to_x to_y
      puts [format "diodes: %s moved %.1f um to stand beside its diode %s, which the legalizer put %.1f um away" \
        [$gate getName] [expr {hypot($to_x - $x, $to_y - $y) / double([$block getDbUnitsPerMicron])}] \
        [$diode getName] $from]
      foreach gate_iterm [$gate getITerms] {
        set net [$gate_iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend moved $net }
      }
    }
    detailed_placement -max_displacement {1000 200}
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  diode_distance $pairs $limit "added beside the gates of the inputs"
  return [lsort -unique $moved]
}

# The free span of width (dbu) on the site grid nearest the point x y (dbu) among the row segments within reach (um),
# with the cells and blockages that fixed_rows noted, as {distance x y orient}, or empty when there is none.
proc free_span_near {x y width reach} {
  set limit [expr {round($reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set best ""
  foreach row $::fixed_rows {
    lassign $row row_y row_x0 row_x1 site orient row_top
    set dy [expr {abs(($row_y + $row_top) / 2 - $y)}]
    if {$dy > $limit || $row_x1 < $x - $limit || $row_x0 > $x + $limit} continue
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    # the row's taken spans, blockages included, in order
    set taken {}
    if {[dict exists $::fixed_taken $row_y]} {
      set taken [dict get $::fixed_taken $row_y]
    }
    foreach box $::fixed_blocked {
      lassign $box x1 y1 x2 y2
      if {$row_y < $y2 && $row_top > $y1} { lappend taken [list $x1 $x2] }
    }
    set taken [lsort -integer -index 0 $taken]
    # the gaps between them
    set from $row_x0
    foreach span [concat $taken [list [list $row_x1 $row_x1]]] {
      lassign $span low high
      set start [expr {$row_x0 + ($from - $row_x0 + $site - 1) / $site * $site}]
      set stop [expr {min($low, $row_x1)}]
      if {$stop - $start >= $width} {
        # the aligned position in the gap nearest x
        set cx [expr {$row_x0 + ($x - $row_x0) / $site * $site}]
        set cx [expr {max($start, min($cx, $row_x0 + ($stop - $width - $row_x0) / $site * $site))}]
        set distance [expr {hypot($cx - $x, $dy)}]
        if {$distance <= $limit && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $cx $row_y $orient]
        }
      }
      set from [expr {max($from, $high)}]
    }
  }
  return $best
}

proc pair_distance {diode iterm} {
  set a [$diode getBBox]
  set b [$iterm getBBox]
  set dx [expr {max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]))}]
  set dy [expr {max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]))}]
  return [expr {hypot($dx, $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Gate inputs on the nets without a diode of the same net within limit (um).
proc inputs_without_diode {nets limit} {
  return [lmap pair [unguarded_input_pairs $nets $limit] {lindex $pair 0}]
}

# Gate inputs on the nets that have no diode of the same net within limit (um), as "instance/pin distance" rows;
# a distance of -1 means that the net has no diode at all.
proc unguarded_inputs {nets limit} {
  return [lmap pair [unguarded_input_pairs $nets $limit] {
    lassign $pair iterm nearest
    format "%s/%s %.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $nearest
  }]
}

# the same as pairs of the gate input and the distance
proc unguarded_input_pairs {nets limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pairs {}
  foreach net $nets {
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [$iterm getInst]
      }
    }
    foreach iterm [gate_inputs [list $net]] {
      set b [$iterm getBBox]
      set nearest -1
      foreach diode $diodes {
        set a [$diode getBBox]
        set dx [expr {max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]))}]
        set dy [expr {max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]))}]
        set distance [expr {hypot($dx, $dy) / $dbu}]
        if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
      }
      if {$nearest < 0 || $nearest > $limit} {
        lappend pairs [list $iterm $nearest]
      }
    }
  }
  return $pairs
}

# Connected input pins of the macros whose master matches pattern that have no diode of the same net within limit
# (um), as "instance/pin distance" rows; a distance of -1 means that the net has no diode at all.
proc unguarded_macro_pins {pattern limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach macro [$block getInsts] {
    if {![string match $pattern [[$macro getMaster] getName]]} continue
    foreach iterm [$macro getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set b [$iterm getBBox]
      set nearest -1
      foreach other [$net getITerms] {
        set diode [$other getInst]
        if {[[$diode getMaster] getType] ne "CORE_ANTENNACELL"} continue
        set a [$diode getBBox]
        set dx [expr {max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]))}]
        set dy [expr {max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]))}]
        set distance [expr {hypot($dx, $dy) / $dbu}]
        if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
      }
      if {$nearest < 0 || $nearest > $limit} {
        lappend rows [format "%s/%s %.1f" [$macro getName] [[$iterm getMTerm] getName] $nearest]
      }
    }
  }
  return $rows
}
