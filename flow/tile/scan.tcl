source $::env(FLOW_DIR)/common/openroad.tcl

set build $::env(BUILD_DIR)
read_db $build/4_place.odb
source $::env(FLOW_DIR)/tile/timing.tcl
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# scan flops
# the second stage of a synchronizer is taken out of the location order and put straight after the first, so that the
# first stage's Q feeds only the second stage and never a chain end or another flop
set flops {}
foreach inst [$block getInsts] {
  # spare flops stay off the chains
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![regexp {^spare_[0-9][0-9]_} [$inst getName]]} {
    lappend flops $inst
  }
}
set second_stages {}
foreach inst $flops {
  if {![string match *sync*.stage* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      dict set second_stages [$inst getName] [$iterm getInst]
    }
  }
}
set followers [dict values $second_stages]
set located {}
foreach inst $flops {
  if {$inst ni $followers} {
    lappend located $inst
  }
}
puts "scan: [llength $flops] flops, [dict size $second_stages] synchronizer pairs kept in order"

# chain order
# chain 0 takes the west half of the flops and chain 1 the east half. Each runs south down the outer column of its
# half and north up the inner one, snaking east and west in bands of six rows
set band [expr {6 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set x_values {}
foreach inst $located {
  lappend x_values [lindex [centre $inst] 0]
}
set half_split [median $x_values]
set halves {{} {}}
foreach inst $located {
  lset halves [expr {[lindex [centre $inst] 0] >= $half_split}] end+1 $inst
}

set chains {}
foreach half {0 1} {
  set members [lindex $halves $half]
  set x_values {}
  foreach inst $members {
    lappend x_values [lindex [centre $inst] 0]
  }
  set column_split [median $x_values]
  set keys {}
  foreach inst $members {
    lassign [centre $inst] x y
    set inner [expr {$half == 0 ? $x >= $column_split : $x < $column_split}]
    set row_band [expr {$y / $band}]
    set pass [expr {$inner ? $row_band : -$row_band}]
    set along [expr {$row_band % 2 ? -$x : $x}]
    lappend keys [list $inner $pass $along $inst]
  }
  # lsort is stable, so sorting by the least significant key first gives the full order
  set keys [lsort -integer -index 2 $keys]
  set keys [lsort -integer -index 1 $keys]
  set keys [lsort -integer -index 0 $keys]
  set order {}
  foreach key $keys {
    set inst [lindex $key 3]
    lappend order $inst
    if {[dict exists $second_stages [$inst getName]]} {
      lappend order [dict get $second_stages [$inst getName]]
    }
  }
  lappend chains $order
}

# port buffers
proc place_near {inst x y} {
  set core [$::block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach chain $chains index {0 1} {
  set input_port [$block findBTerm "scan_in\[$index\]"]
  set output_port [$block findBTerm "scan_out\[$index\]"]

  # the synthesized netlist ties each scan output low until the chain is stitched
  foreach iterm [[$output_port getNet] getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $tie
  }

  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  set buffered [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm A] connect [$input_port getNet]
  [$buffer findITerm X] connect $buffered
  place_near $buffer [[$input_port getBBox] xMin] [[$input_port getBBox] yMin]

  # stitching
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

  set length 0
  set last {}
  foreach inst $chain {
    set here [centre $inst]
    if {$last ne {}} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    }
    set last $here
  }
  puts [format "scan: chain %d has %d flops, %s to %s, %.0f um between flops" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName] [ord::dbu_to_microns $length]]
}

# chain ends
foreach chain $chains {
  if {[string match *sync*.stage* [[lindex $chain end] getName]]} {
    error "scan: a chain ends on the first stage of a synchronizer"
  }
}

# legalization and repair
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $build/5_1_scan.odb
