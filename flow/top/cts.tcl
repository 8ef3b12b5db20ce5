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
set macro_roots [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK clk}} {
      set root [[[$iterm getNet] getFirstOutput] getInst]
      if {![string match *_root.u_gate.u_cell [$root getName]]} {
        error "cts: [$inst getName] is clocked by [$root getName], not by a root gate"
      }
      dict set macro_roots $inst $root
      dict lappend macro_clocks $inst $iterm
      $iterm disconnect
    }
  }
}

proc is_root_gate {inst} {
  return [string match *_root.u_gate.u_cell [$inst getName]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}


# A line of sg13g2_buf_16 repeaters 300 um apart from a point toward another, first across and then up or down.
# It returns the net at its far end.
proc lead_line {net from_x from_y x y name} {
  set block [ord::get_db_block]
  set step [expr {300 * [$block getDbUnitsPerMicron]}]
  set here_x $from_x
  set here_y $from_y
  set count 0
  while {abs($x - $here_x) + abs($y - $here_y) > $step} {
    set move [expr {min($step, abs($x - $here_x))}]
    if {$move > 0} {
      set here_x [expr {$here_x + ($x > $here_x ? $move : -$move)}]
    } else {
      set here_y [expr {$here_y + ($y > $here_y ? $step : -$step)}]
    }
    set net [buffer_at $net sg13g2_buf_16 $here_x $here_y ${name}_lead_$count]
    incr count
  }
  return $net
}

proc buffer_at {net master x y name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# legalization off blocked areas
# The tree builder and the repeater lines put buffers over macros and blockages, and the legalizer then takes the
# nearest free site within its window. In T19 that was the row north of the SRAMs for 81 buffers. With that row
# blocked, a buffer over a channel between SRAM pairs has no site within the window (DPL-0036), so each cell left
# in a blocked area is first moved to the nearest point outside every one.
proc blocked_areas {} {
  set block [ord::get_db_block]
  set halo [expr {4 * [$block getDbUnitsPerMicron]}]
  set areas {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $areas
}

# the first blocked area that a box at x y overlaps, or the core's outline if the box leaves the core
proc blocking {areas core x y width height} {
  lassign $core core_left core_bottom core_right core_top
  if {$x < $core_left || $y < $core_bottom || $x + $width > $core_right || $y + $height > $core_top} {
    return [list outside]
  }
  foreach area $areas {
    lassign $area left bottom right top
    if {$x + $width > $left && $x < $right && $y + $height > $bottom && $y < $top} {
      return $area
    }
  }
  return ""
}

# nearest free corner point of a box, stepping past each area in the way in four directions, four areas deep
proc nearest_free {areas core x y width height depth} {
  set area [blocking $areas $core $x $y $width $height]
  if {$area eq ""} {
    return [list $x $y 0]
  }
  if {$area eq "outside" || $depth == 0} {
    return ""
  }
  lassign $area left bottom right top
  set best ""
  foreach {next_x next_y} [list [expr {$left - $width}] $y $right $y $x [expr {$bottom - $height}] $x $top] {
    set found [nearest_free $areas $core $next_x $next_y $width $height [expr {$depth - 1}]]
    if {$found eq ""} continue
    lassign $found free_x free_y
    set distance [expr {abs($free_x - $x) + abs($free_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $free_x $free_y $distance]
    }
  }
  return $best
}

proc move_off_blockages {} {
  set block [ord::get_db_block]
  set areas [blocked_areas]
  set box [$block getCoreArea]
  set core [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {[blocking $areas $core $x $y $width $height] eq ""} continue
    lassign $core left bottom right top
    set x [expr {min(max($x, $left), $right - $width)}]
    set y [expr {min(max($y, $bottom), $top - $height)}]
    set found [nearest_free $areas $core $x $y $width $height 4]
    if {$found eq ""} {
      error "cts: no free place found for [$inst getName] off the blocked areas"
    }
    $inst setLocation [lindex $found 0] [lindex $found 1]
    incr moved
  }
  if {$moved} {
    puts "cts: $moved cells moved out of blocked areas"
  }
}

proc legalize {} {
  move_off_blockages
  detailed_placement
}

# trunk to the root gates
# The trunk is laid by hand from the clk pin up the channel between tiles 1 and 2 to the gate cluster, so that the
# tree builder buffers no shared part of it again. Two buffers at the cluster feed six root gates each, within the
# fanout limit of 8, and a third feeds every other sink of the trunk (the input streams' port gates, the register
# interface's clk side and the ungated flops, the cluster's own among them).
set clock_net [[$block findBTerm clk] getNet]
set roots {}
set trunk_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[is_root_gate [$iterm getInst]]} {
    lappend roots [$iterm getInst]
  } elseif {[$iterm isInputSignal]} {
    lappend trunk_sinks $iterm
  }
}
set roots [by_name $roots]
set cluster_box [[lindex $roots 0] getBBox]
lassign [centre $cluster_box] cluster_x cluster_y
lassign [centre [[$block findBTerm clk] getBBox]] port_x port_y
foreach iterm [concat $trunk_sinks [lmap root $roots {$root findITerm CLK}]] {
  $iterm disconnect
}
set trunk [lead_line $clock_net $port_x $port_y $cluster_x $cluster_y clock_trunk]
set trunk [buffer_at $trunk sg13g2_buf_16 $cluster_x $cluster_y clock_trunk_end]
foreach half {0 1} {
  set feed [buffer_at $trunk sg13g2_buf_16 $cluster_x $cluster_y clock_roots_$half]
  foreach root [lrange $roots [expr {6 * $half}] [expr {6 * $half + 5}]] {
    [$root findITerm CLK] connect $feed
  }
}
set trunk_registers [buffer_at $trunk sg13g2_buf_16 $cluster_x $cluster_y clock_trunk_registers]
foreach iterm $trunk_sinks {
  $iterm connect $trunk_registers
}
puts "cts: trunk from the clk pin to [llength $roots] root gates at the cluster, [llength $trunk_sinks] other trunk sinks"

# trees below the trunk
# Only the nets named get a tree: the trunk's register net, every gated net, and cfg_clk. A tile's root gate
# drives nothing until its pin is hung. Leaf clusters hold 8 sinks at most, because the cell fanout limit of 8
# binds the tree too. The clock nets get no wider rule, since the doubled spacing overflowed global routing in the
# south strip and the band. Dummy loads are off, because with two corners loaded the builder finds no master for
# them (CTS-0118).
set tree_roots [list [$trunk_registers getName] [[[$block findBTerm cfg_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [llength [$gated getITerms]] < 2} continue
  lappend tree_roots [$gated getName]
}

# The spare gates stay open until every pass below that reads clock arrivals has run, because a spare flop behind
# a closed gate has no arrival. The builder's latency balance finds no path to it otherwise (CTS-0179), and the
# branch balance's arithmetic fails on it.
source $::env(FLOW_DIR)/common/spares.tcl
set opened [open_spare_gates]
legalize
clock_tree_synthesis \
  -clk_nets [join $tree_roots " "] \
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
legalize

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

# branches of the clk tree
# Every buffered net of the tree belongs to the trunk or to the branch of one root gate. A macro or a port register
# is hung only on a net of its own branch, because a net of another branch runs while its own gate is closed.
proc clock_branches {} {
  set branches [dict create]
  set pending [list [list [[[ord::get_db_block] findBTerm clk] getNet] trunk]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net branch
    set pending [lrange $pending 1 end]
    dict set branches $net $branch
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [list [[$inst findITerm X] getNet] $branch]
      } elseif {[is_root_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      }
    }
  }
  return $branches
}
set branches [clock_branches]
set tree_nets [dict keys $branches]

# The wire to a far net is charged at 0.5 ps/um, about one 300 um repeater stage with its wire. The buffer sits
# beside the net's driver, so that the tree net keeps its load and its arrival.
set wire_delay 0.0005

# A net that is too early for a branch gets delay stages of sg13g2_buf_4, about 0.1 ns each at the slow corner.
set stage_delay 0.1

# A macro's clock pins get a buffer of their own, fed from the net of its branch, within reach and with room for
# one more load, whose arrival at the slow corner comes nearest to the target.
proc hang_on_tree {macro pins target reach master nets {suffix clock} {dry 0} {name ""}} {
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
  foreach net $nets {
    if {[llength [$net getITerms]] > 8} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} continue
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double([$block getDbUnitsPerMicron])}]
      set early [expr {$target - [late_arrival [$driver getInst] [[$driver getMTerm] getName]] - $::wire_delay * $distance}]
      set stages [expr {$early > 0 ? round($early / $::stage_delay) : 0}]
      set error [expr {abs($early - $stages * $::stage_delay)}]
      if {$best eq "" || $error + 0.02 * $stages < $best_error + 0.02 * $best_stages} {
        set best $net
        set best_branch [dict get $::branches $net]
        set best_error $error
        set best_stages $stages
        set best_x $driver_x
        set best_y $driver_y
      }
    }
  }
  if {$dry} {
    return [expr {$best eq "" ? 1e9 : $best_error}]
  }
  if {$best eq ""} {
    error "cts: no clock net of its branch with room for a load lies within reach of [$macro getName]"
  }

  puts [format "cts: %s hung %.0f um away with %d delay stages, %.3f ns from the target of %.3f ns, %d pins" \
    [$macro getName] [expr {(abs($best_x - $x) + abs($best_y - $y)) / double([$block getDbUnitsPerMicron])}] \
    $best_stages $best_error $target [llength $pins]]
  if {$name eq ""} {
    set name [string map {. _} [$macro getName]]_$suffix
  }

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
  dict set ::branches $branch $best_branch
  return $branch
}

# A macro's clock pins taken off the buffer and delay stages that hang_on_tree gave them under a name prefix.
proc unhang {pins prefix} {
  set net [[lindex $pins 0] getNet]
  foreach iterm $pins {
    $iterm disconnect
  }
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ${prefix}_* [[$driver getInst] getName]]} break
    set input [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    dict unset ::branches $net
    set ::tree_nets [lsearch -all -inline -not -exact $::tree_nets $net]
    set net $input
  }
}

# The wire model misses a macro's pin by up to 0.3 ns at the end of a long line, so a macro that lands more than
# 0.07 ns off its target is hung again with the target moved by the miss.
proc hang_and_check {macro pins target reach master nets} {
  hang_on_tree $macro $pins $target $reach $master $nets
  legalize
  estimate_parasitics -placement
  set miss [expr {[late_arrival $macro [[[lindex $pins 0] getMTerm] getName]] - $target}]
  if {abs($miss) <= 0.07} return
  puts [format "cts: %s %+.3f ns from its target, hung again" [$macro getName] $miss]
  unhang $pins [string map {. _} [$macro getName]]_clock
  estimate_parasitics -placement
  hang_on_tree $macro $pins [expr {$target - $miss}] $reach $master $nets clock_again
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
  return [by_name $registers]
}

# early insertion delay of the tile at the slow corner, from its Liberty view
set view [open $tile_views/rsmp_tile_slow.lib]
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} [read $view] -> insertion
close $view

# tile feeds
# A tile is clocked ahead of the top's registers by its insertion delay, so that its own registers line up with
# them. Its root gate drives nothing else, so a line of repeaters 300 um apart runs from the gate along the band
# to the tile's pin. The lines are laid before the branches are balanced, and each tile is hung once at its end
# with no delay stage, so that the balance can take the latest tile's registers into its target: in T11, tiles 0
# and 3, 1.2 mm from the gates, reached their pins 0.56 ns after their target with no stage, and their registers
# were clocked about 0.44 ns after the mean of the balanced branches.
set tile_feeds [dict create]
set tile_floor 0
dict for {macro pins} $macro_clocks {
  if {[[$macro getMaster] getName] ne "rsmp_tile"} continue
  set root [dict get $macro_roots $macro]
  lassign [centre [[lindex $pins 0] getBBox]] pin_x pin_y
  lassign [centre [$root getBBox]] root_x root_y
  set feed [lead_line [[$root findITerm GCLK] getNet] $root_x $root_y $pin_x $pin_y [string map {. _} [$macro getName]]]
  dict set branches $feed [$root getName]
  lappend tree_nets $feed
  dict set tile_feeds $macro $feed
}
legalize
estimate_parasitics -placement
dict for {macro feed} $tile_feeds {
  set pins [dict get $macro_clocks $macro]
  hang_on_tree $macro $pins -100 400 sg13g2_buf_16 [list $feed] probe
  estimate_parasitics -placement
  set earliest [expr {[late_arrival $macro [[[lindex $pins 0] getMTerm] getName]] + $insertion}]
  puts [format "cts: %s registers at %.3f ns at the earliest, with no delay stage" [$macro getName] $earliest]
  set tile_floor [expr {max($tile_floor, $earliest)}]
  unhang $pins [string map {. _} [$macro getName]]_probe
}
estimate_parasitics -placement

# branches to one arrival
# The trees below the trunk are built apart and are not balanced against each other. Every branch whose registers
# come earlier on average than those of the latest branch gets delay stages of sg13g2_buf_4, about 0.1 ns each at
# the slow corner, just below its root gate, so that they stop with the branch. The trunk's own registers get
# theirs ahead of their buffer at the cluster.
proc branch_of {iterm} {
  set net [$iterm getNet]
  while {![dict exists $::branches $net]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set net [[$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]] getNet]
  }
  return [dict get $::branches $net]
}

proc branch_means {} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst]} continue
    set pin [$inst findITerm CLK]
    if {[$pin getNet] eq "NULL"} continue
    set branch [branch_of $pin]
    if {$branch eq ""} continue
    dict update sums $branch entry {
      lassign [expr {[info exists entry] ? $entry : {0 0}}] total count
      set entry [list [expr {$total + [late_arrival $inst CLK]}] [expr {$count + 1}]]
    }
  }
  return [dict map {branch entry} $sums {expr {[lindex $entry 0] / [lindex $entry 1]}}]
}

# A stage drives one like it, so it is slower than on a loaded net. The first pass rounds down and the second
# corrects toward the same arrival.
set balance_stage 0.13
foreach pass {1 2} {
  estimate_parasitics -placement
  set means [branch_means]
  if {$pass == 1} {
    # the latest branch, or the latest tile's registers with the 0.07 ns that a hung tile may miss by
    set latest [tcl::mathfunc::max {*}[dict values $means] [expr {$tile_floor + 0.07}]]
    puts [format "cts: balance target %.3f ns, the latest tile's registers at %.3f ns at the earliest" $latest $tile_floor]
  }
  dict for {branch mean} $means {
    set stages [expr {$pass == 1 ? int(($latest - $mean) / $balance_stage) : round(($latest - $mean) / $balance_stage)}]
    set stages [expr {max($stages, 0)}]
    puts [format "cts: balance pass %d, %s at %.3f ns, %d stages to %.3f ns" $pass $branch $mean $stages $latest]
    # a trunk that the first pass took past the target loses stages again
    if {$pass == 2 && $branch eq "trunk" && $mean > $latest + $balance_stage / 2} {
      set head [[$block findInst clock_trunk_registers] findITerm A]
      set removed 0
      while {$removed < round(($mean - $latest) / $balance_stage)} {
        set driver [[$head getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match trunk_balance_1_* [[$driver getInst] getName]]} break
        set stage [$driver getInst]
        set input [[$stage findITerm A] getNet]
        set output [$head getNet]
        $head disconnect
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $output
        $head connect $input
        incr removed
      }
      puts "cts: balance pass 2, $removed trunk stages removed"
      continue
    }
    if {$pass == 2 && $mean > $latest + 0.3} {
      error [format "cts: %s at %.3f ns after the first pass, beyond its target of %.3f ns" $branch $mean $latest]
    }
    if {$stages == 0} continue
    if {$branch eq "trunk"} {
      # The wire repair may put buffers between the cluster and both the trunk's register buffer and the root
      # gates' feeds, so the stages go in front of that buffer's own input: run T12b (make signoff on 0458b7d)
      # took the first repair buffer for the head, and its 8 stages delayed every root gate by 1.1 ns with the
      # trunk. They stand beside the register buffer, where the tree builder has left it, since with the stages
      # at the cluster the line from them ran back 1 mm to it and 8 stages added 1.6 ns.
      set head [[$block findInst clock_trunk_registers] findITerm A]
    } else {
      set gated [[[$block findInst $branch] findITerm GCLK] getNet]
    }
    set name [string map {. _ [ _ ] _ \\ {}} $branch]_balance_$pass
    if {$branch eq "trunk"} {
      set source [$head getNet]
      $head disconnect
      lassign [centre [[$block findInst clock_trunk_registers] getBBox]] x y
      set net $source
      for {set stage 0} {$stage < $stages} {incr stage} {
        set net [buffer_at $net sg13g2_buf_4 $x $y ${name}_$stage]
      }
      $head connect $net
    } else {
      set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      foreach iterm $loads {
        $iterm disconnect
      }
      lassign [centre [[$block findInst $branch] getBBox]] x y
      set net $gated
      for {set stage 0} {$stage < $stages} {incr stage} {
        set net [buffer_at $net sg13g2_buf_4 $x $y ${name}_$stage]
      }
      foreach iterm $loads {
        $iterm connect $net
      }
    }
  }
  legalize
  set branches [clock_branches]
  set tree_nets [dict keys $branches]
}

proc branch_nets {branch} {
  return [dict keys [dict filter $::branches script {net name} {expr {$name eq $branch}}]]
}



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

# Arrivals are read as sign-off reads them, midway between early and late at the slow corner, because they are
# held to mean_clock_arrival, which is read the same way. Late arrivals alone carry the 5% derate, about 0.2 ns here.
proc mean_arrival {registers} {
  sta::worst_slack_cmd max
  set arrivals [lmap flop $registers {dict get [rising_arrivals clk [sta::find_pin "[$flop getName]/CLK"]] slow}]
  return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

# registers at the data ports, through any logic
# The lanes' ready registers sit behind logic from pix_ready, and judged through buffers alone they were left 0.5
# to 0.8 ns from the mean in run T8.
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm SCD] eq "NULL" && [$master getName] ne "sg13g2_slgcp_1"}]
}

proc port_loads {net depth} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend registers $inst
    } elseif {$depth < 12 && [is_logic $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[port_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $registers
}

proc port_driver {net depth} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend registers $inst
    } elseif {$depth < 12 && [is_logic $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend registers {*}[port_driver [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $registers
}

# The ports of the core clock's streams, and the scan outputs of its chains: sign-off counts the register at
# the end of a chain among the registers on port paths, and in T11 the last register of chain 1 (feeder 3's
# next_rule[6]), which the flow did not count, was the only one that sign-off found beyond 0.5 ns of the mean.
# Chain 2 is on cfg_clk.
set port_registers {}
foreach port [$block getBTerms] {
  set port_name [$port getName]
  if {![regexp {^(ref_|ofs_|pix_|scan_out)} $port_name] || $port_name eq {scan_out[2]} || [$port getNet] eq "NULL"} {
    continue
  }
  if {[$port getIoType] eq "INPUT"} {
    lappend port_registers {*}[port_loads [$port getNet] 0]
  } else {
    lappend port_registers {*}[port_driver [$port getNet] 0]
  }
}
set port_registers [by_name $port_registers]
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
    if {[is_root_gate $inst]} {
      continue
    } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set registers [gate_registers [[$inst findITerm GCLK] getNet]]
    } elseif {[is_flop $inst]} {
      set registers [list $inst]
    } else {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $branches $clock_net] || ![holds_port_register $registers]} continue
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
    lappend off [list $x $y $inst $target [dict get $branches $clock_net]]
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
    lassign [lindex $off 0] seed_x seed_y seed target seed_branch
    set members [list [lindex $off 0]]
    set rest {}
    foreach entry [lrange $off 1 end] {
      lassign $entry x y gate gate_target gate_branch
      if {[llength $members] < 8 && $gate_branch eq $seed_branch && abs($x - $seed_x) + abs($y - $seed_y) <= $cluster_reach
          && abs($gate_target - $target) <= 0.1} {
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
    hang_on_tree $seed $pins $target 800 sg13g2_buf_16 [branch_nets $seed_branch] clock_$pass
  }
  legalize
}

# buffers that lost every load to the new branches
# The tiles' lines of repeaters have no load until the tiles are hung on them, and stay.
set removed 1
set unloaded 0
set feeds [dict values $tile_feeds]
while {$removed} {
  set removed 0
  foreach net $tree_nets {
    if {$net eq "NULL" || [$net getBTerms] ne "" || [lsearch -exact $feeds $net] >= 0} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    set driver [lindex [$net getITerms] 0]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set tree_nets [lsearch -all -inline -not -exact $tree_nets $net]
    dict unset branches $net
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
  if {[is_root_gate $inst]} {
    continue
  } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set registers [gate_registers [[$inst findITerm GCLK] getNet]]
  } elseif {[is_flop $inst]} {
    set registers [list $inst]
  } else {
    continue
  }
  if {![dict exists $branches [[$inst findITerm CLK] getNet]] || ![holds_port_register $registers]} continue
  set worst [expr {max($worst, abs([mean_arrival $registers] - $register_mean))}]
}
puts [format "cts: port register branches within %.3f ns of the first mean of %.3f ns, the mean now %.3f ns" $worst $register_mean [mean_clock_arrival clk slow]]

# tiles
# Each tile is hung at the end of its line of repeaters, with the delay stages that bring its pin to the target.
set register_mean [mean_clock_arrival clk slow]
dict for {macro feed} $tile_feeds {
  estimate_parasitics -placement
  hang_and_check $macro [dict get $macro_clocks $macro] [expr {$register_mean - $insertion}] 400 sg13g2_buf_16 \
    [list $feed]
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
  set root [dict get $macro_roots $macro]
  set nets [branch_nets [$root getName]]

  # A branch with no net early enough near its SRAM gets a line of repeaters from its root gate.
  if {[hang_on_tree $macro $pins [expr {$reference - $lead}] 400 sg13g2_buf_8 $nets clock 1] > 0.15} {
    lassign [centre [$root getBBox]] root_x root_y
    lassign [centre [[lindex $pins 0] getBBox]] pin_x pin_y
    set line [lead_line [[$root findITerm GCLK] getNet] $root_x $root_y $pin_x $pin_y [string map {. _ \\ {}} [$macro getName]]]
    dict set branches $line [$root getName]
    lappend tree_nets $line
    legalize
    estimate_parasitics -placement
    set nets [list $line]
    puts "cts: [$macro getName] gets a line of repeaters from [$root getName]"
  }
  hang_and_check $macro $pins [expr {$reference - $lead}] 400 sg13g2_buf_8 $nets
}
legalize

# spare gates
# The tree builder takes each spare gate as a sink of its branch where it stands, and on T19's tree its flops came
# up to 1.07 ns before or 0.65 ns after the eight functional flops nearest to them on the branch. A gate whose flops
# miss that mean by more than 0.15 ns is hung again, as a macro is, on the net of its branch that brings them
# nearest to it. The new buffers are named after the island but outside its prefix, so that the spare cell checks
# pass them by.
estimate_parasitics -placement
set functional [dict create]
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [regexp {^spare_[0-9][0-9]_} [$inst getName]]} continue
  set branch [branch_of [$inst findITerm CLK]]
  if {$branch eq ""} continue
  lassign [centre [$inst getBBox]] x y
  dict lappend functional $branch [list $x $y $inst]
}
set spare_gates [lsort [lmap inst [$block getInsts] {
  expr {[regexp {^spare_[0-9][0-9]_gate$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
set rehung 0
foreach gate_name $spare_gates {
  set gate [$block findInst $gate_name]
  set island [string range $gate_name 0 7]
  set flops [list [$block findInst ${island}_flop0] [$block findInst ${island}_flop1]]
  set pin [$gate findITerm CLK]
  set branch [branch_of $pin]
  if {$branch eq ""} continue
  lassign [centre [$gate getBBox]] x y
  if {![dict exists $functional $branch]} {
    error "cts: no functional flop on the branch $branch of $gate_name"
  }
  set ranked [lmap entry [dict get $functional $branch] {
    lassign $entry flop_x flop_y flop
    list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $flop
  }]
  set neighbours [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 7] {lindex $entry 1}]
  set error [expr {[mean_arrival $flops] - [mean_arrival $neighbours]}]
  if {abs($error) <= 0.15} continue
  set target [expr {[late_arrival $gate CLK] - $error}]
  puts [format "cts: %s flops %+.3f ns from their neighbours on %s" $gate_name $error $branch]
  $pin disconnect
  hang_on_tree $gate [list $pin] $target 400 sg13g2_buf_4 [branch_nets $branch] clock 0 clock_feed_$island
  incr rehung
}
legalize
puts "cts: $rehung of [llength $spare_gates] spare gates hung again"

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
legalize

# The spare gates' enables are tied again before the spare cells are held, since a held gate refuses the
# connection (ODB-0369).
close_spare_gates $opened
hold_spare_clocks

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
# Within the library's limits the top's long nets reached 3.2 ns of slew at this stage, and a term of the feed
# root lost 4 ns on three of them that setup repair left alone, so design repair here works to 0.8 ns.
set_max_transition 0.8 [current_design]
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  remove_rebuffer_chains
  estimate_parasitics -placement
}
repair_timing -hold -hold_margin 0.05
keep_diodes_at_pins

# Repair can upsize a capture cell fixed at an SRAM pin onto its neighbour, so the fixed cells may move for this
# legalization and are fixed again after it.
set fixed_cells {}
foreach inst [$block getInsts] {
  # the antenna diodes and the input buffers kept from resizing stay fixed beside their pins
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]
      && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
    $inst setPlacementStatus PLACED
    lappend fixed_cells $inst
  }
}
legalize
foreach inst $fixed_cells {
  $inst setPlacementStatus FIRM
}
# no mirroring pass: optimize_mirroring orders its candidates by memory address and gave two results at 8 threads
check_placement -verbose

estimate_parasitics -placement
report_stage 5_2_cts

# new buffers join the supply nets by the rules stored with the grid
global_connect

write_db $build/5_2_cts.odb
