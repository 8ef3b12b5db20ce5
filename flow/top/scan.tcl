source [file dirname [info script]]/setup.tcl

read_db $build/4_place.odb
read_libraries slow
read_constraints
set_top_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return [clock_source [$inst findITerm CLK]]
    }
    if {[string match sg13g2_buf_* $master]} {
      return [clock_source [$inst findITerm A]]
    }
    return ""
  }
  return ""
}

# scan flops by clock
set domains [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} continue
  # spare flops stay off the chains
  if {[regexp {^spare_[0-9][0-9]_} [$inst getName]]} continue
  if {![string match sg13g2_sdfrbpq_* [$master getName]]} {
    error "scan: [$inst getName] is a [$master getName], which is not a rising-edge scan flop"
  }
  if {[[$inst findITerm SCE] getNet] eq "NULL"} {
    error "scan: [$inst getName] has an open scan enable"
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    error "scan: [$inst getName] is clocked from '$source', not from clk or cfg_clk"
  }
  dict lappend domains $source $inst
}

# synchronizers
# The register that a synchronizer's first stage drives is taken out of the location order and put straight after
# it, so that the first stage's Q reaches only that register and never a chain end or another flop.
set second_stages [dict create]
dict for {source flops} $domains {
  foreach inst $flops {
    if {![regexp {\.stage\$} [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
        dict set second_stages [$inst getName] [$iterm getInst]
      }
    }
    if {![dict exists $second_stages [$inst getName]]} {
      error "scan: the synchronizer stage [$inst getName] drives no flop directly"
    }
  }
}
set followers [dict values $second_stages]
puts "scan: [llength [dict get $domains clk]] flops on clk, [llength [dict get $domains cfg_clk]] on cfg_clk,\
  [dict size $second_stages] synchronizer stages kept with their next register"

# chain members
# chains 0 and 1 split the clk flops at the median x, and chain 2 takes every cfg_clk flop
set located [dict create]
dict for {source flops} $domains {
  dict set located $source [lmap inst $flops {expr {$inst in $followers ? [continue] : $inst}}]
}
set x_values [lsort -integer [lmap inst [dict get $located clk] {lindex [centre $inst] 0}]]
set split [lindex $x_values [expr {[llength $x_values] / 2}]]
set members [list {} {} [dict get $located cfg_clk]]
foreach inst [dict get $located clk] {
  lset members [expr {[lindex [centre $inst] 0] >= $split}] end+1 $inst
}

# chain order
# each chain starts at the flop nearest its scan_in pin and always steps to the nearest flop left
set chains {}
foreach group $members index {0 1 2} {
  set pin [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set here [list [$pin xMin] [$pin yMin]]
  set left [dict create]
  foreach inst $group {
    dict set left $inst [centre $inst]
  }
  set order {}
  set length 0
  while {[dict size $left]} {
    set best ""
    dict for {inst place} $left {
      set step [distance $here $place]
      if {$best eq "" || $step < $nearest} {
        set best $inst
        set nearest $step
      }
    }
    set length [expr {$length + $nearest}]
    set here [dict get $left $best]
    dict unset left $best
    lappend order $best
    if {[dict exists $second_stages [$best getName]]} {
      lappend order [dict get $second_stages [$best getName]]
    }
  }
  lappend chains $order
  puts [format "scan: chain %d has %d flops, %.0f um from scan_in through the flops" $index [llength $order] \
    [ord::dbu_to_microns $length]]
}

# chain ends
foreach chain $chains index {0 1 2} {
  if {[regexp {\.stage\$} [[lindex $chain end] getName]]} {
    error "scan: chain $index ends on the first stage of a synchronizer"
  }
}

# port buffers and stitching
proc place_near {inst x y} {
  set core [$::block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach chain $chains index {0 1 2} {
  set input_port [$block findBTerm "scan_in\[$index\]"]
  set output_port [$block findBTerm "scan_out\[$index\]"]

  # synthesis ties each of the top's own scan outputs low until its chain is stitched
  foreach iterm [[$output_port getNet] getITerms] {
    set tie [$iterm getInst]
    if {[[$tie getMaster] getName] ne "sg13g2_tielo"} {
      error "scan: scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
    }
    $iterm disconnect
    odb::dbInst_destroy $tie
  }

  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  set buffered [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm A] connect [$input_port getNet]
  [$buffer findITerm X] connect $buffered
  place_near $buffer [[$input_port getBBox] xMin] [[$input_port getBBox] yMin]

  set previous $buffered
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$q getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect [$output_port getNet]
  place_near $buffer [[$output_port getBBox] xMin] [[$output_port getBBox] yMin]
}

# legalization and repair
# Repair can upsize a capture cell fixed at an SRAM pin onto its neighbour, so the fixed cells may move for the
# last legalization and are fixed again after it.
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
# no split before the clock tree, whose repair takes any net that a diode takes over the fanout limit
rejoin_macro_pin_diodes
set fixed_cells {}
foreach inst [$block getInsts] {
  # the antenna diodes and the input buffers kept from resizing stay fixed beside their pins
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]
      && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
    $inst setPlacementStatus PLACED
    lappend fixed_cells $inst
  }
}
detailed_placement
foreach inst $fixed_cells {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $build/5_1_scan.odb
