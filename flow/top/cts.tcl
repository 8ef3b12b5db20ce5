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
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}

# A macro's clock pins get a buffer of their own, fed from the net of the ungated tree, within reach and with
# room for one more load, whose arrival at the slow corner comes nearest to the target.
proc hang_on_tree {macro pins target reach master} {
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
      set error [expr {abs([late_arrival [$driver getInst] X] - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
  }
  if {$best eq ""} {
    error "cts: no ungated clock net with room for a load lies within reach of [$macro getName]"
  }

  set name [string map {. _} [$macro getName]]_clock
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $branch
  foreach iterm $pins {
    $iterm connect $branch
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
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

# pixel lanes
# The builder balanced the lanes' gated branches 0.5 to 0.9 ns after the mean, and their registers sit on the
# pixel ports. The gates of each lane are taken off the tree and hung, eight at most to a buffer, on the
# ungated net that brings their registers nearest the mean.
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

estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
set buffer_delay 0.15
for {set lane 0} {$lane < 4} {incr lane} {
  set gates {}
  set below {}
  foreach gate [$block getInsts] {
    if {![string match "u_pixel_out.u_lane$lane.*" [$gate getName]] || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set registers [gate_registers [[$gate findITerm GCLK] getNet]]
    set arrival [expr {[tcl::mathop::+ {*}[lmap flop $registers {late_arrival $flop CLK}]] / [llength $registers]}]
    lassign [centre [$gate getBBox]] x y
    lappend gates [list $x $gate]
    lappend below [expr {$arrival - [late_arrival $gate CLK]}]
  }
  set insertion [expr {[tcl::mathop::+ {*}$below] / [llength $below]}]
  set gates [lsort -integer -index 0 $gates]
  set groups [expr {([llength $gates] + 7) / 8}]
  set size [expr {([llength $gates] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set pins {}
    foreach member [lrange $gates [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      set pin [[lindex $member 1] findITerm CLK]
      $pin disconnect
      lappend pins $pin
    }
    hang_on_tree [lindex $member 1] $pins [expr {$register_mean - $insertion - $buffer_delay}] 800 sg13g2_buf_8
  }
  dict set lane_gates $lane [lmap member $gates {lindex $member 1}]
}
detailed_placement

estimate_parasitics -placement
dict for {lane gates} $lane_gates {
  set registers [concat {*}[lmap gate $gates {gate_registers [[$gate findITerm GCLK] getNet]}]]
  set arrival [expr {[tcl::mathop::+ {*}[lmap flop $registers {late_arrival $flop CLK}]] / [llength $registers]}]
  puts [format "cts: lane %d registers at %.3f ns, the mean of all registers at %.3f ns" $lane $arrival [mean_clock_arrival clk slow]]
}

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
