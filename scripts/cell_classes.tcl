read_db $::env(ODB)
set block [ord::get_db_block]

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set classes {logic flops {clock gates} {clock tree} {synthesis buffers} {repair buffers} {hold cells} ties {antenna diodes} {fill, taps and decaps} macros}
foreach class $classes { dict set count $class 0 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set class macros
  } elseif {[$master isFiller] || [$master isEndCap] || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
    set class {fill, taps and decaps}
  } elseif {$name in {sg13g2_tielo sg13g2_tiehi}} {
    set class ties
  } elseif {$name eq "sg13g2_antennanp"} {
    set class {antenna diodes}
  } elseif {$name eq "sg13g2_slgcp_1"} {
    set class {clock gates}
  } elseif {[regexp {^sg13g2_(s?df|dll)} $name]} {
    set class flops
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $name] && [drives_clock $inst]} {
    set class {clock tree}
  } elseif {[string match sg13g2_dlygate* $name]} {
    set class {hold cells}
  } elseif {[string match sg13g2_buf_* $name]} {
    set class [expr {[regexp {^_[0-9]+_$} [$inst getName]] ? "synthesis buffers" : "repair buffers"}]
  } else {
    set class logic
  }
  dict incr count $class
}
set total 0
foreach class $classes {
  puts [format "cells: %-24s %7d" $class [dict get $count $class]]
  if {$class ni {{fill, taps and decaps} macros}} { incr total [dict get $count $class] }
}
puts [format "cells: %-24s %7d" "placed logical cells" $total]
