source [file dirname [info script]]/../top/setup.tcl
source [file dirname [info script]]/../top/spef_names.tcl
source [file dirname [info script]]/../top/eco_route.tcl

set start $::env(ECO_START)
read_db $start/6_final.odb
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the start as it stands
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
proc pins_of {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] [pins_of $net]
}

# cells whose outputs reach nothing in the start stay as they are
proc unloaded {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [live_loads $net]} {
      return 0
    }
  }
  return $outputs
}

proc live_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  return $loads
}

set unloaded_at_start {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [unloaded $inst]} {
    lappend unloaded_at_start [$inst getName]
  }
}
puts "eco: [llength $unloaded_at_start] cells of the start drive nothing"

# Names from the netlist's JSON carry bare brackets, the database keeps a bracket inside a name escaped.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  foreach candidate [list [escaped $name] $name] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name in the database"
}

proc find_net {name} {
  foreach candidate [list $name [escaped $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: no net $name in the database"
}

proc new_net {name {type SIGNAL}} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  $net setSigType $type
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_sinks [dict create]
set shared [dict create]

# new registers
# Synthesis maps every register to a plain flop and the floorplan swaps each for its scan twin, so a new one is
# made as the twin at once, with its scan enable on the scan_en tree.
set new_cells {}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master
  set twin [[ord::get_db] findMaster [string map {dfrbpq sdfrbpq} $master]]
  if {$twin eq "NULL" || [$twin findMTerm SCD] eq "NULL"} {
    error "eco: no scan twin of $master"
  }
  set inst [odb::dbInst_create $block $twin [escaped $name]]
  [$inst findITerm Q] connect [new_net [escaped [regsub {\$_[A-Z0-9_]+_$} $name {}]]]
  dict lappend shared scan_en [$inst findITerm SCE]
  lappend new_cells $inst
  lappend new_registers $inst
}
puts "eco: [llength $new_registers] registers added"

# cone gates and their nets
foreach entry $eco_gates {
  lassign $entry name master
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $master for $name"
  }
  lappend new_cells $inst
}
set pending {}
foreach entry $eco_gates {
  lassign $entry name master pins
  set inst [$block findInst $name]
  foreach pin $pins {
    lappend pending [list [$inst findITerm [lindex $pin 0]] [lrange $pin 1 end]]
  }
}
foreach entry $eco_connections {
  lassign $entry target source
  if {[lindex $target 0] eq "port"} {
    lappend pending [list [list port [lindex $target 1]] $source]
  } else {
    lappend pending [list [[find_inst [lindex $target 1]] findITerm [lindex $target 2]] $source]
  }
}
puts "eco: [llength $eco_gates] gates copied from the changed netlist's cones"

# sources
# A cone input driven from the start is joined to the start's net first. The loads are shared out among the
# buffered copies of that net once the new cells have places, because most nets of the start already have the
# cell fanout limit of 8.
proc source_net {source load} {
  lassign $source kind name pin
  switch $kind {
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [new_net $name]
      }
      return $net
    }
    leaf {
      set inst [find_inst $name]
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        dict lappend ::clock_sinks [$inst getName] $load
        return ""
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$::block findBTerm $name] getNet]
    }
    start {
      set net [find_net $name]
    }
    default {
      error "eco: unknown source $source"
    }
  }
  if {$kind ne "leaf" || [lsearch -exact $::new_registers $inst] < 0} {
    dict lappend ::shared [$net getName] $load
  }
  return $net
}

set output_buffers {}
foreach entry $pending {
  lassign $entry target source
  if {[lindex $target 0] eq "port"} {
    # a new register drives the output through a port buffer of its own, as every register output does
    set port [$block findBTerm [lindex $target 1]]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_output_[llength $output_buffers]]
    [$buffer findITerm X] connect $port_net
    [$buffer findITerm A] connect [source_net $source [$buffer findITerm A]]
    lappend new_cells $buffer
    lappend output_buffers $buffer
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    continue
  }
  set net [source_net $source $target]
  if {$net eq ""} continue
  if {[$target getNet] ne "NULL"} {
    $target disconnect
  }
  $target connect $net
}
puts "eco: [llength $output_buffers] output ports driven by new registers"

# dead logic
# Gates of the start whose outputs reach nothing any more go, diodes on their nets with them, until none is left.

set removed {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [lsearch -exact $new_cells $inst] >= 0} continue
    if {[lsearch -exact $unloaded_at_start [$inst getName]] >= 0} continue
    if {[unloaded $inst]} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          set diode [$load getInst]
          lappend removed [$diode getName]
          odb::dbInst_destroy $diode
        }
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
set dead_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dead_nets
  }
}
puts "eco: [llength $removed] cells removed, [join [lsort $removed] { }]"
puts "eco: $dead_nets nets left without pins removed"

# first places
# A new register starts at the mean of the start's registers of its name (cfg_rdata[12] among cfg_rdata[0] to
# [11]), or else of its module. A gate starts at the mean of the registers and other cells that its output
# reaches, so a cone sits by the registers that it feeds, and a long wire to a far cone input is driven by the
# buffer that taps that input. Placed at the mean of all their neighbours in a first trial, gates stood halfway
# to far inputs, and a nand4_1 of the count clear drove 0.14 pF with 2.47 ns of slew. Legalization then moves
# only the new cells.
proc stem {name} {
  return [lindex [split [regsub {\$_[A-Z0-9_]+_$} $name {}] "\\\["] 0]
}

proc mean_place {places} {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {round($x / [llength $places])}] [expr {round($y / [llength $places])}]]
}

set estimate [dict create]
foreach inst $output_buffers {
  dict set estimate $inst [centre $inst]
}
foreach inst $new_registers {
  set name [$inst getName]
  set module [string range $name 0 [string last . [regsub {\\\[.*} $name {}]]]
  set siblings {}
  set relatives {}
  foreach other [$block getInsts] {
    if {![dict exists $before [$other getName]] || [[$other getMaster] findMTerm SCD] eq "NULL"} continue
    if {[stem [$other getName]] eq [stem $name]} {
      lappend siblings [centre $other]
    } elseif {$module ne "" && [string first $module [$other getName]] == 0} {
      lappend relatives [centre $other]
    }
  }
  if {[llength $siblings]} {
    dict set estimate $inst [mean_place $siblings]
  } elseif {[llength $relatives]} {
    dict set estimate $inst [mean_place $relatives]
  } else {
    error "eco: no register of the start beside which [$inst getName] could stand"
  }
}
for {set pass 0} {$pass < 60} {incr pass} {
  set open 0
  foreach inst $new_cells {
    if {[dict exists $estimate $inst]} continue
    set places {}
    set ready 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set other [$load getInst]
        if {$other eq $inst || ![$load isInputSignal]} continue
        if {[dict exists $estimate $other]} {
          lappend places [dict get $estimate $other]
        } elseif {[lsearch -exact $new_cells $other] >= 0} {
          set ready 0
        } else {
          lappend places [centre $other]
        }
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend places [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
      }
    }
    if {$ready && [llength $places]} {
      dict set estimate $inst [mean_place $places]
    } else {
      incr open
    }
  }
  if {!$open} break
}
foreach inst $new_cells {
  if {![dict exists $estimate $inst]} {
    error "eco: no place found for [$inst getName]"
  }
  lassign [dict get $estimate $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new

# loads on the start's nets
# A start net and the nets that its buffers drive carry one signal. New loads share new buffers, at most 8 to a
# buffer, and each buffer taps the copy with a free place under the fanout limit whose nearest pin lies nearest,
# beside that pin, so that a start net gains one pin and a short stub and keeps its delay. In a first trial
# the loads joined the copies directly: a buf_1 of the register address decode then drove 0.23 pF with
# 1.46 ns of slew, and the reset tree lost 1.6 ns on recovery. A single load within 30 um of a free copy joins
# it directly.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Only the start's buffers count: a copied cone buffer on the net would otherwise offer its own output to its
# input, which closed four loops in a first trial.
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      if {![dict exists $::before [$inst getName]]} continue
      set branch [[$inst findITerm X] getNet]
      if {$branch ne "NULL" && [lsearch -exact $copies $branch] < 0} {
        lappend copies $branch
      }
    }
  }
  return $copies
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc input_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# the copy whose nearest pin lies nearest to a place, free copies first, and that pin's place
proc nearest_copy {copies place} {
  set best ""
  foreach copy $copies {
    set full [expr {[input_count $copy] >= 8 ? 1000000000 : 0}]
    foreach iterm [$copy getITerms] {
      set pin [centre [$iterm getInst]]
      set step [expr {[distance $place $pin] + $full}]
      if {$best eq "" || $step < $nearest} {
        set best [list $copy $pin $step]
        set nearest $step
      }
    }
  }
  return $best
}

set fanout_buffers 0
set direct 0
foreach name [lsort [dict keys $shared]] {
  set copies [buffered_copies [find_net $name]]
  set loads [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
    [dict get $shared $name]]
  foreach load $loads {
    $load disconnect
  }
  set placed [lsort -integer -index 1 [lmap load $loads {list $load {*}[centre [$load getInst]]}]]
  set groups [expr {([llength $placed] + 7) / 8}]
  set size [expr {([llength $placed] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    set place [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    lassign [nearest_copy $copies $place] copy pin step
    if {[llength $members] == 1 && $step < 30 * $dbu} {
      [lindex $members 0 0] connect $copy
      incr direct
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_fanout_$fanout_buffers]
    set branch [new_net eco_fanout_${fanout_buffers}_net]
    incr fanout_buffers
    [$buffer findITerm A] connect $copy
    [$buffer findITerm X] connect $branch
    foreach member $members {
      [lindex $member 0] connect $branch
    }
    $buffer setLocation {*}$pin
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
  }
}
puts "eco: new loads on [dict size $shared] start nets, $fanout_buffers buffers added and $direct loads joined directly"

# clocks of the new registers
# A gate's own net feeds one root buffer, whose net feeds the leaf buffers of the tree builder. New registers get
# leaf buffers of their own on that net, of the same cell, at most 8 registers each, grouped from west to east.
set clock_buffers {}
foreach gate_name [lsort [dict keys $clock_sinks]] {
  set gate [$block findInst $gate_name]
  set branch [[$gate findITerm GCLK] getNet]
  while {1} {
    set loads [lmap iterm [$branch getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set branch [[$inst findITerm X] getNet]
  }
  set leaf_master ""
  foreach iterm [$branch getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set leaf_master [[$iterm getInst] getMaster]
    }
  }
  if {$leaf_master eq ""} {
    error "eco: the tree below $gate_name has no leaf buffers"
  }
  set sinks [lsort -integer -index 1 [lmap iterm [dict get $clock_sinks $gate_name] {
    list $iterm [lindex [centre [$iterm getInst]] 0]
  }]]
  set groups [expr {([llength $sinks] + 7) / 8}]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  if {[input_count $branch] + $groups > 8} {
    error "eco: [$branch getName] would drive more than 8 leaf buffers"
  }
  for {set group 0} {$group < $groups} {incr group} {
    set index [llength $clock_buffers]
    set buffer [odb::dbInst_create $block $leaf_master eco_clkbuf_$index]
    set leaf [new_net eco_clknet_$index CLOCK]
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $leaf
    set x 0
    set y 0
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm connect $leaf
      lassign [centre [$iterm getInst]] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend clock_buffers $buffer
    lappend new_cells $buffer
    puts "eco: eco_clkbuf_$index ([$leaf_master getName]) on [$branch getName] clocks [llength $members] new registers"
  }
}

# scan chains
# A chain runs from its scan_in port through SCD and Q, directly or through buffers and delay cells. The new
# registers of a clock join the chain link of that clock that they lengthen least, never one that leaves the
# first stage of a synchronizer, in their nearest-neighbour order.
proc next_scan_pins {net} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc chain_of {index} {
  set links {}
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set pins [next_scan_pins $net]
    if {[llength $pins] != 1} break
    set pin [lindex $pins 0]
    set inst [$pin getInst]
    lappend links [list [$pin getNet] $pin]
    set net [[$inst findITerm Q] getNet]
  }
  return $links
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    set cell [$driver getInst]
    set pin [expr {[[$cell getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set net [[$cell findITerm $pin] getNet]
  }
}

foreach {clock chains} {clk {0 1} cfg_clk {2}} {
  set members [lmap inst $new_registers {expr {[clock_port $inst] eq $clock ? $inst : [continue]}}]
  if {![llength $members]} continue
  # nearest-neighbour order from the westmost register
  set members [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $members]
  set order [list [lindex $members 0]]
  set left [lrange $members 1 end]
  while {[llength $left]} {
    set here [centre [lindex $order end]]
    set best [lindex $left 0]
    foreach inst $left {
      if {[distance $here [centre $inst]] < [distance $here [centre $best]]} {
        set best $inst
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
  }
  set first [centre [lindex $order 0]]
  set last [centre [lindex $order end]]
  set best ""
  foreach chain $chains {
    set previous ""
    foreach link [chain_of $chain] {
      lassign $link net pin
      set inst [$pin getInst]
      set from [expr {$previous eq "" ? [driver_place $net] : [centre $previous]}]
      set cost [expr {[distance $from $first] + [distance $last [centre $inst]] - [distance $from [centre $inst]]}]
      if {($previous eq "" || ![regexp {\.stage\$} [$previous getName]]) && ($best eq "" || $cost < $lowest)} {
        set best [list $chain $net $pin]
        set lowest $cost
      }
      set previous $inst
    }
  }
  lassign $best chain net pin
  $pin disconnect
  set previous $net
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  $pin connect $previous
  puts [format "eco: %d new %s registers on chain %d before %s, %.0f um longer" [llength $order] $clock $chain \
    [[$pin getInst] getName] [ord::dbu_to_microns $lowest]]
}

legalize_new

# nets that the change touched
proc touched_nets {} {
  set touched {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [pins_of $net]} {
      lappend touched $net
    }
  }
  return [by_name $touched]
}

# electrical repair of the touched nets
# Every cell and net of the start is held, so that repair buffers only what the change made or joined.
read_corners {slow fast}
set ::clock_tree_built 1
set_top_layers
set_dont_use $dont_use_cells
read_constraints
# Cells of the start on a touched net stay free, since a buffer in front of their pins must reconnect them
# (RSZ-3006 otherwise). Repair may then resize one, and the record below lists it.
proc hold_start {} {
  set touched [touched_nets]
  set touched_names [dict create]
  set free_cells [dict create]
  foreach net $touched {
    dict set touched_names [$net getName] 1
    foreach iterm [$net getITerms] {
      dict set free_cells [[$iterm getInst] getName] 1
    }
  }
  set held_cells 0
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]] && ![dict exists $free_cells [$inst getName]]} {
      $inst setDoNotTouch 1
      incr held_cells
    }
  }
  set held_nets 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched_names [$net getName]]} {
      $net setDoNotTouch 1
      incr held_nets
    }
  }
  puts "eco: $held_cells start cells and $held_nets nets held, [llength $touched] nets touched"
}
hold_start
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
legalize_new

# The repairs name their buffers after their own counters. Every new cell but a register takes the prefix eco_,
# so that the change's cells are found by name.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] && [lsearch -exact $new_registers $inst] < 0 && ![string match eco_* $name]} {
    $inst rename eco_$name
  }
}

# the start's cells, and the nets that the change touched
set file [open $build/eco_start_cells.txt w]
foreach name [lsort [dict keys $before]] {
  if {[$block findInst $name] ne "NULL"} {
    puts $file [list $name [lindex [dict get $before $name] 0]]
  }
}
close $file
set file [open $build/eco_touched.txt w]
foreach net [touched_nets] {
  puts $file [$net getName]
}
close $file

# change record
set added 0
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {[list $x $y] ne [$inst getLocation]} {
    lappend moved $name
  }
}
puts "eco: $added cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"
puts "eco: resized $resized"
puts "eco: moved $moved"
set file [open $build/eco_cells.txt w]
puts $file "removed [lsort $removed]"
puts $file "resized [lsort $resized]"
puts $file "moved [lsort $moved]"
close $file
write_db $build/eco_1_edit.odb
