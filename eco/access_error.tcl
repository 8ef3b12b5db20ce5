# STATUS[3] ACCESS_ERROR from the spare cells of one island, on the start's final database
# Sourced with the block open. Reads the taps that flow/eco/taps.py found (ECO_TAPS) and the start's spare flop
# arrivals (ECO_ARRIVALS, one file a corner), and leaves the nets whose pins it changed in $touched and the spare
# cells that it put to use in $used.

source $::env(ECO_TAPS)
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc loads {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "access error: no net $name in the start"
  }
  return $net
}

# The tap's net that costs the least to route again: its distance to the new pin and its own extent, since a
# touched net loses its whole wire. It must still take the added loads under the fanout limit of 8.
proc tap_net {query point added} {
  set best NULL
  set best_cost {}
  foreach name $::tap_members($query) {
    set net [find_net $name]
    if {[loads $net] + $added > 8} continue
    set nearest {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
      set d [distance $point [list $x $y]]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set cost [expr {$nearest + [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq "NULL"} {
    error "access error: every net of tap $query is at its fanout limit"
  }
  return $best
}

# scan flops of the register file, by their RTL names
proc registers {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "access error: no register matches $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set status_flops [registers {^u_regif\.u_control_regs\.status\\\[[0-9]\\\]}]
set file_flops [registers {^u_regif\.u_control_regs\.}]
set read_flop [registers {^u_regif\.response_rdata\\\[3\\\]}]
if {[llength $read_flop] != 1} {
  error "access error: [llength $read_flop] registers hold read data bit 3"
}
set read_flop [lindex $read_flop 0]

# status flops' centre
set sum_x 0
set sum_y 0
foreach inst $status_flops {
  lassign [centre $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set status_centre [list [expr {$sum_x / [llength $status_flops]}] [expr {$sum_y / [llength $status_flops]}]]

# spare flop on the clk branch, within 0.2 ns of its neighbours at both corners, nearest the STATUS flops
set allowed {}
foreach path [split $::env(ECO_ARRIVALS)] {
  set file [open $path]
  gets $file header
  if {$header ne "flop,corner,arrival_ns,neighbour_mean_ns,difference_ns,neighbour_distance_um,branch"} {
    error "access error: $path is not a spare arrival table"
  }
  set rows 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] flop corner arrival mean difference neighbour branch
    incr rows
    if {$branch eq "clk" && abs($difference) <= 0.2} {
      dict incr allowed $flop
    }
  }
  close $file
  if {!$rows} {
    error "access error: $path has no rows"
  }
}
set corners [llength [split $::env(ECO_ARRIVALS)]]
set flop NULL
set flop_distance {}
foreach name [lsort [dict keys $allowed]] {
  if {[dict get $allowed $name] != $corners} continue
  set inst [$block findInst $name]
  set d [distance [centre $inst] $status_centre]
  if {$flop_distance eq "" || $d < $flop_distance} {
    set flop $inst
    set flop_distance $d
  }
}
if {$flop eq "NULL"} {
  error "access error: no spare flop on clk arrives within 0.2 ns of its neighbours at every corner"
}
regexp {^(spare_[0-9]+)_} [$flop getName] -> island
puts [format "access error: %s, %.1f um from the STATUS flops" [$flop getName] [expr {$flop_distance / $dbu}]]

# Spare logic cells in reach of the flop, each function taking the free cell nearest to what it connects. A cell
# whose output lies under another net's Metal2 is passed over, because the route holds every other net's wires and
# leaves the router no access to it (ECO_FREE_PINS, from flow/eco/free_pins.py on the start's DEF).
set free {}
set file [open $::env(ECO_FREE_PINS)]
while {[gets $file line] >= 0} {
  if {[lindex $line 2] eq "free"} {
    dict set free [lindex $line 0] 1
  }
}
close $file
set reach [expr {500 * $dbu}]
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_(nand|nor|inv|aoi)[0-9]*$} [$inst getName] -> other kind]} continue
  if {![dict exists $free [$inst getName]]} continue
  if {[distance [centre $inst] [centre $flop]] > $reach} continue
  lappend candidates [list $kind $inst]
}
set candidates [lsort -index 1 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $candidates]

proc point {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "access error: [$net getName] has no driver"
  }
  return [centre [$driver getInst]]
}

proc take {kinds points} {
  set best {}
  set best_cost {}
  foreach candidate $::candidates {
    lassign $candidate kind inst
    if {[lsearch -exact $kinds $kind] < 0 || [lsearch -exact $::used $inst] >= 0} continue
    set cost 0
    foreach point $points {
      incr cost [distance [centre $inst] $point]
    }
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "access error: no free spare cell of kind $kinds in reach"
  }
  lappend ::used [lindex $best 1]
  return $best
}

set gate [$block findInst ${island}_gate]
set used [list $gate $flop]
set flop_point [centre $flop]
set read_point [centre $read_flop]
set old_data [[$read_flop findITerm D] getNet]
lassign [take nand [list [point [find_net $tap(valid)]] [point [find_net $tap(response_error)]] $flop_point]] \
  - set_nand
lassign [take {inv nor} [list [centre $set_nand] $flop_point]] set_kind set_inverter
lassign [take nor [list [point [find_net $tap(status_address)]] [point [find_net $tap(read_masked)]] $read_point]] \
  - read_nor
lassign [take nand [list [point [find_net $tap(clear_strobe)]] [point [find_net $tap(clear_data)]] [centre $gate]]] \
  - clear_nand
lassign [take nand [list [centre $set_nand] [centre $clear_nand] [centre $gate]]] - enable_nand
lassign [take aoi [list [centre $read_nor] $flop_point [point $old_data] $read_point]] - read_aoi
lassign [take {inv nor} [list [centre $read_aoi] $read_point]] data_kind data_inverter
foreach inst $used {
  puts [format "access error: %-18s %s" [$inst getName] [[$inst getMaster] getName]]
}

# odb refuses to disconnect a pin of a dont_touch cell or net (ODB-0370), so the hold is lifted while the pins move
set touched {}
proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}
set tie_nets {}
foreach inst $used {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [lsearch -exact $tie_nets $net] < 0} {
      lappend tie_nets $net
    }
  }
}
foreach object [concat $used $tie_nets] {
  $object setDoNotTouch 0
}

proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
    error "access error: $name is taken"
  }
  return [odb::dbNet_create $::block $name]
}

# an inverting cell: an inverter, or a nor2 with both inputs on one net
proc invert {inst kind input output} {
  wire $inst A $input
  if {$kind eq "nor"} {
    wire $inst B $input
  }
  wire $inst Y $output
}

# set term, request_valid and the masked response error
set set_n [new_net access_error_set_n]
wire $set_nand A [tap_net valid [centre $set_nand] 1]
wire $set_nand B [tap_net response_error [centre $set_nand] 1]
wire $set_nand Y $set_n
set set_net [new_net access_error_set]
invert $set_inverter $set_kind $set_n $set_net

# clear term, a STATUS write with bit 3
set clear_n [new_net access_error_clear_n]
wire $clear_nand A [tap_net clear_strobe [centre $clear_nand] 1]
wire $clear_nand B [tap_net clear_data [centre $clear_nand] 1]
wire $clear_nand Y $clear_n

# either term opens the gate
set enable [new_net access_error_enable]
wire $enable_nand A $set_n
wire $enable_nand B $clear_n
wire $enable_nand Y $enable
wire $gate GATE $enable

# the flop loads the set term whenever its gate opens
set point [centre $flop]
set scan_net [tap_net scan_enable $point 2]
wire $gate SCE $scan_net
set bit [new_net access_error]
wire $flop D $set_net
wire $flop SCE $scan_net
wire $flop Q $bit

# reset of the nearest STATUS flop
set reset_net NULL
set reset_distance {}
foreach inst $status_flops {
  set net [[$inst findITerm RESET_B] getNet]
  set d [distance $point [centre $inst]]
  if {[loads $net] < 8 && ($reset_distance eq "" || $d < $reset_distance)} {
    set reset_net $net
    set reset_distance $d
  }
}
if {$reset_net eq "NULL"} {
  error "access error: every STATUS reset net is at its fanout limit"
}
wire $flop RESET_B $reset_net

# Read path. The bit enters read data bit 3 ahead of the response register, with the link clear in its term, so
# the held response still loads 0 when cfg_rst_n alone clears the link during a read of STATUS.
set read [new_net access_error_read]
wire $read_nor A [tap_net status_address [centre $read_nor] 1]
wire $read_nor B [tap_net read_masked [centre $read_nor] 1]
wire $read_nor Y $read
set data_n [new_net access_error_rdata_n]
wire $read_aoi A1 $read
wire $read_aoi A2 $bit
wire $read_aoi B1 $old_data
wire $read_aoi Y $data_n
set data [new_net access_error_rdata]
invert $data_inverter $data_kind $data_n $data
wire $read_flop D $data

# Scan. The flop goes between two chain neighbours of the register file, taken where a register's scan input is
# driven by another register of the file with no buffer between.
set follower NULL
set follower_distance {}
foreach inst $file_flops {
  set net [[$inst findITerm SCD] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [lsearch -exact $file_flops [$driver getInst]] < 0} continue
  set d [distance $point [centre $inst]]
  if {$follower_distance eq "" || $d < $follower_distance} {
    set follower $inst
    set follower_distance $d
  }
}
if {$follower eq "NULL"} {
  error "access error: no register of the file follows another on a chain"
}
set chain_net [[$follower findITerm SCD] getNet]
puts "access error: chain [[[$chain_net getFirstOutput] getInst] getName] -> [$flop getName] -> [$follower getName]"
wire $flop SCD $chain_net
wire $follower SCD $bit

foreach object [concat $used $tie_nets] {
  $object setDoNotTouch 1
}
puts "access error: [llength $used] spare cells used, [llength $touched] nets touched"
