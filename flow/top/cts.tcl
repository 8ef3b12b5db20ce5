source [file dirname [info script]]/setup.tcl

read_db $build/5_1_scan.odb
read_corners {slow fast}
read_constraints
set_top_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# macro clock pins
# The tree builder would put the SRAMs and the tiles on one macro tree, so their clock pins are taken off the clock
# and hung on the register tree once it is built, each at the point that gives it its own lead.
set macro_clocks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK clk}} {
      dict lappend macro_clocks $inst $iterm
      $iterm disconnect
    }
  }
}

# clock tree
# Leaf clusters hold 8 sinks at most, because the cell fanout limit of 8 binds the tree too. The clock nets get
# no wider rule, since the doubled spacing overflowed global routing in the south strip and the band. Dummy
# loads are off, because with two corners loaded the builder finds no master for them (CTS-0118).
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -balance_levels \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets

# The register tree of the few ungated flops spans the die with three levels, and one of its nets ran 900 um
# from the band to the west column unbuffered. Clock wires longer than 300 um get repeaters.
repair_clock_nets -max_wire_length 300
split_wide_nets CLOCK sg13g2_buf_8
detailed_placement

# constraints against the built tree
# the port delays count from the mean clock arrival at the registers, which exists only once the tree is built
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc late_arrival {inst pin} {
  return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ungated part of the clk tree, which alone may clock a macro
proc ungated_tree {} {
  set nets {}
  set pending [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}
set tree_nets [ungated_tree]

# The wire to a far net is charged at 0.5 ps/um, about one 300 um repeater stage with its wire. The buffer sits
# beside the net's driver, so that the tree net keeps its load and its arrival.
set wire_delay 0.0005

# A net that is too early for a branch gets delay stages of sg13g2_buf_4, about 0.1 ns each at the slow corner.
set stage_delay 0.1

# A macro's clock pins get a buffer of their own, fed from the net of the ungated tree, within reach and with
# room for one more load, whose arrival at the slow corner comes nearest to the target.
proc hang_on_tree {macro pins target reach master {suffix clock}} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }

  set reach [expr {$reach * [$block getDbUnitsPerMicron]}]
  set best ""
  foreach net $::tree_nets {
    if {[llength [$net getITerms]] > 8} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} continue
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double([$block getDbUnitsPerMicron])}]
      set early [expr {$target - [late_arrival [$driver getInst] X] - $::wire_delay * $distance}]
      set stages [expr {$early > 0 ? round($early / $::stage_delay) : 0}]
      set error [expr {abs($early - $stages * $::stage_delay)}]
      if {$best eq "" || $error + 0.02 * $stages < $best_error + 0.02 * $best_stages} {
        set best $net
        set best_error $error
        set best_stages $stages
        set best_x $driver_x
        set best_y $driver_y
      }
    }
  }
  if {$best eq ""} {
    error "cts: no ungated clock net with room for a load lies within reach of [$macro getName]"
  }

  puts [format "cts: %s hung %.0f um away with %d delay stages, %.3f ns from the target of %.3f ns, %d pins" \
    [$macro getName] [expr {(abs($best_x - $x) + abs($best_y - $y)) / double([$block getDbUnitsPerMicron])}] \
    $best_stages $best_error $target [llength $pins]]
  set name [string map {. _} [$macro getName]]_$suffix

  # delay stages beside the tree net
  for {set stage 0} {$stage < $best_stages} {incr stage} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_delay_$stage]
    set delayed [odb::dbNet_create $block ${name}_delayed_$stage]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $best
    [$delay findITerm X] connect $delayed
    $delay setLocation $best_x $best_y
    $delay setPlacementStatus PLACED
    set best $delayed
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $branch
  foreach iterm $pins {
    $iterm connect $branch
  }
  $buffer setLocation $best_x $best_y
  $buffer setPlacementStatus PLACED
  lappend ::tree_nets $branch
}

# registers that an SRAM reads from or writes to, directly or through one cell
proc sram_registers {sram} {
  set registers {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $sram} continue
      if {[is_flop $cell]} {
        lappend registers $cell
        continue
      }
      foreach next [$cell getITerms] {
        if {[$next getNet] eq "NULL" || [[$next getNet] getSigType] ne "SIGNAL"} continue
        foreach far [[$next getNet] getITerms] {
          if {[is_flop [$far getInst]]} { lappend registers [$far getInst] }
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# early insertion delay of the tile at the slow corner, from its Liberty view
set view [open $tile_views/rsmp_tile_slow.lib]
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} [read $view] -> insertion
close $view

# port register branches
# The builder balances gated branches coarsely. In run T6 the offset intake's registers were clocked 0.93 ns after
# the mean, against the 0.5 ns that port registers are allowed. Each gate or ungated flop that clocks a port
# register more than 0.15 ns from the mean is taken off the tree and hung, with neighbours that need a like
# arrival, on the ungated net that brings it nearest the mean. Moving every gate instead shifted the arrivals of
# the branches left behind, and three passes did not converge. The mean of the first pass stays the reference,
# and each later pass corrects a moved branch by its own error.
proc gate_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend registers {*}[gate_registers [[$inst findITerm X] getNet]]
    } elseif {[is_flop $inst]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc mean_arrival {registers} {
  return [expr {[tcl::mathop::+ {*}[lmap flop $registers {late_arrival $flop CLK}]] / [llength $registers]}]
}

# registers at the data ports, through buffers and inverters
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc port_loads {net depth} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend registers $inst
    } elseif {$depth < 4 && [is_repeater $inst]} {
      lappend registers {*}[port_loads [[$inst findITerm [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet] [expr {$depth + 1}]]
    }
  }
  return $registers
}

proc port_driver {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      return [list $inst]
    }
    if {$depth < 4 && [is_repeater $inst]} {
      return [port_driver [[$inst findITerm A] getNet] [expr {$depth + 1}]]
    }
  }
  return {}
}

set port_registers {}
foreach port [$block getBTerms] {
  if {![regexp {^(ref_|ofs_|pix_)} [$port getName]] || [$port getNet] eq "NULL"} continue
  if {[$port getIoType] eq "INPUT"} {
    lappend port_registers {*}[port_loads [$port getNet] 0]
  } else {
    lappend port_registers {*}[port_driver [$port getNet] 0]
  }
}
set port_registers [lsort -unique $port_registers]
puts "cts: [llength $port_registers] port registers on the core clock"

proc holds_port_register {registers} {
  foreach register $registers {
    if {[lsearch -exact $::port_registers $register] >= 0} {
      return 1
    }
  }
  return 0
}

set buffer_delay 0.15
set tolerance 0.15
set cluster_reach [expr {150 * [$block getDbUnitsPerMicron]}]
set bias 0
set targets [dict create]
foreach pass {1 2 3} {
  estimate_parasitics -placement
  if {$pass == 1} {
    set register_mean [mean_clock_arrival clk slow]
  }
  set off {}
  set residuals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set registers [gate_registers [[$inst findITerm GCLK] getNet]]
    } elseif {[is_flop $inst]} {
      set registers [list $inst]
    } else {
      continue
    }
    if {[lsearch -exact $tree_nets [[$inst findITerm CLK] getNet]] < 0 || ![holds_port_register $registers]} continue
    set error [expr {[mean_arrival $registers] - $register_mean}]
    if {[dict exists $targets $inst]} {
      lappend residuals $error
    }
    if {abs($error) <= $tolerance} continue
    puts [format "cts: pass %d, %s %+.3f ns from the mean" $pass [$inst getName] $error]
    if {[dict exists $targets $inst]} {
      set target [expr {[dict get $targets $inst] - $error}]
    } else {
      set target [expr {[late_arrival $inst CLK] - $error - $buffer_delay}]
    }
    lassign [centre [$inst getBBox]] x y
    lappend off [list $x $y $inst $target]
  }

  # A branch moved before is corrected by its own error. The model of buffer and wire leaves a common error on
  # the branches of the pass before, which the targets of branches moved for the first time lose.
  if {[llength $residuals]} {
    set bias [expr {$bias + [tcl::mathop::+ {*}$residuals] / [llength $residuals]}]
  }
  set off [lmap entry $off {
    expr {[dict exists $targets [lindex $entry 2]] ? $entry : [lreplace $entry 3 3 [expr {[lindex $entry 3] - $bias}]]}
  }]
  foreach entry $off {
    dict set targets [lindex $entry 2] [lindex $entry 3]
  }
  puts [format "cts: pass %d, %d branches more than %.2f ns from the mean of %.3f ns, bias %.3f ns" $pass \
    [llength $off] $tolerance $register_mean $bias]

  set off [lsort -integer -index 0 $off]
  while {[llength $off]} {
    lassign [lindex $off 0] seed_x seed_y seed target
    set members [list [lindex $off 0]]
    set rest {}
    foreach entry [lrange $off 1 end] {
      lassign $entry x y gate gate_target
      if {[llength $members] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $cluster_reach && abs($gate_target - $target) <= 0.1} {
        lappend members $entry
      } else {
        lappend rest $entry
      }
    }
    set off $rest
    set pins {}
    foreach member $members {
      set pin [[lindex $member 2] findITerm CLK]
      $pin disconnect
      lappend pins $pin
    }
    set target [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]] / [llength $members]}]
    hang_on_tree $seed $pins $target 800 sg13g2_buf_16 clock_$pass
  }
  detailed_placement
}

# buffers that lost every load to the new branches
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach net $tree_nets {
    if {$net eq "NULL" || [$net getBTerms] ne ""} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    set driver [lindex [$net getITerms] 0]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set tree_nets [lsearch -all -inline -not -exact $tree_nets $net]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr unloaded
    set removed 1
    break
  }
}
puts "cts: $unloaded clock buffers without loads removed"

estimate_parasitics -placement
set worst 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set registers [gate_registers [[$inst findITerm GCLK] getNet]]
  } elseif {[is_flop $inst]} {
    set registers [list $inst]
  } else {
    continue
  }
  if {[lsearch -exact $tree_nets [[$inst findITerm CLK] getNet]] < 0 || ![holds_port_register $registers]} continue
  set worst [expr {max($worst, abs([mean_arrival $registers] - $register_mean))}]
}
puts [format "cts: port register branches within %.3f ns of the first mean of %.3f ns, the mean now %.3f ns" $worst $register_mean [mean_clock_arrival clk slow]]

# tiles
# A tile is clocked ahead of the top's registers by its insertion delay, so that its own registers line up with
# them. The tile pins lie below the band, so the reach is wider than for the SRAMs.
set register_mean [mean_clock_arrival clk slow]
dict for {macro pins} $macro_clocks {
  if {[[$macro getMaster] getName] ne "rsmp_tile"} continue
  hang_on_tree $macro $pins [expr {$register_mean - $insertion}] 800 sg13g2_buf_16
}

# SRAMs
# An SRAM is clocked 1.0 ns ahead of the registers at its pins, which covers most of its hold times (up to
# 1.38 ns on the addresses at the slow corner) and leaves its input paths about 5 ns of setup to spare.
set lead 1.0
dict for {macro pins} $macro_clocks {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
  set registers [sram_registers $macro]
  set reference [expr {[tcl::mathop::+ {*}[lmap flop $registers {late_arrival $flop CLK}]] / [llength $registers]}]
  dict set references $macro $reference
  hang_on_tree $macro $pins [expr {$reference - $lead}] 400 sg13g2_buf_8
}
detailed_placement

# cfg_clk against clk
# The two clocks are timed as one synchronous pair, but the register interface tree is far shallower, so delay
# cells after the cfg_clk port bring its mean arrival to within half a cell of the core clock's.
estimate_parasitics -placement
set core_mean [mean_clock_arrival clk slow]
set port [[$block findBTerm cfg_clk] getBBox]
set stages 0
while {1} {
  set gap [expr {$core_mean - [mean_clock_arrival cfg_clk slow]}]
  if {$stages > 0 && $gap < $stage_delay / 2} break
  set before [mean_clock_arrival cfg_clk slow]
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [[[$block findBTerm cfg_clk] getNet] getName] \
    -location [list [ord::dbu_to_microns [expr {[$port xMax] + 2000 + $stages * 3000}]] [ord::dbu_to_microns [$port yMin]]] \
    -buffer_name cfg_clk_delay_$stages -net_name cfg_clk_delayed_$stages
  incr stages
  estimate_parasitics -placement
  set stage_delay [expr {[mean_clock_arrival cfg_clk slow] - $before}]
  if {$stage_delay <= 0} {
    error "cts: a delay cell on cfg_clk added no delay"
  }
}
detailed_placement

# macro and clock arrivals
estimate_parasitics -placement
dict for {macro pins} $macro_clocks {
  set arrival [late_arrival $macro [[[lindex $pins 0] getMTerm] getName]]
  if {[dict exists $references $macro]} {
    puts [format "cts: %s clocked at %.3f ns, %.3f ns ahead of its registers" [$macro getName] $arrival \
      [expr {[dict get $references $macro] - $arrival}]]
  } else {
    puts [format "cts: %s clocked at %.3f ns, its registers at %.3f ns with the %.3f ns insertion delay" \
      [$macro getName] $arrival [expr {$arrival + $insertion}] $insertion]
  }
}
foreach corner {slow fast} {
  puts [format "cts: mean register arrival at %s, clk %.3f ns, cfg_clk %.3f ns" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival cfg_clk $corner]]
}
puts "cts: $stages delay cells after cfg_clk"
report_stage 5_2_cts_tree
report_clock_skew -setup
report_clock_skew -hold

# repair at the slow and fast corners
repair_timing -setup -setup_margin 0.05 -repair_tns 100
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  remove_rebuffer_chains
  estimate_parasitics -placement
}
repair_timing -hold -hold_margin 0.05
split_wide_nets SIGNAL sg13g2_buf_2
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 5_2_cts

# new buffers join the supply nets by the rules stored with the grid
global_connect

write_db $build/5_2_cts.odb
