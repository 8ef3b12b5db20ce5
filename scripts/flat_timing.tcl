set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
}
set modes {
  func constraints/rsmp_top.func.sdc
  shift constraints/rsmp_top.shift.sdc
}
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set routed [expr {$::env(SPEF_TOP) ne ""}]

proc fail {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

if {[catch {
  foreach file [list $::env(NETLIST_TOP) $::env(NETLIST_TILE) $::env(SPEF_TOP) $::env(SPEF_TILE)] {
    if {$file ne "" && ![file isfile $file]} {
      error "missing $file"
    }
  }
  if {$routed && $::env(SPEF_TILE) eq ""} {
    error "a top SPEF is given without the tile SPEF"
  }

  # libraries by corner
  foreach {corner cells memories} $corners {
    set libraries($corner) {}
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    lappend libraries($corner) sg13g2_stdcell_$cells
    foreach macro $macros {
      read_liberty $kit/sg13g2_sram/lib/${macro}_$memories.lib
      lappend libraries($corner) ${macro}_$memories
    }
  }

  # both levels, linked flat
  read_verilog $::env(NETLIST_TILE)
  read_verilog $::env(NETLIST_TOP)
  link_design rsmp_top
  set tiles [get_cells * -filter "ref_name == rsmp_tile"]
  if {[llength $tiles] != 4} {
    error "[llength $tiles] instances of rsmp_tile in the top, 4 expected"
  }

  # The SDC propagates every clock once the tree is built, so the flag is set only with routed parasitics.
  set ::clock_tree_built $routed
  foreach {mode sdc} $modes {
    set_mode $mode
    read_sdc $sdc
    if {$routed} {
      set_propagated_clock [all_clocks]
    }
  }
  foreach {mode sdc} $modes {
    foreach {corner cells memories} $corners {
      define_scene ${corner}_$mode -mode $mode -liberty $libraries($corner)
    }
  }

  # parasitics
  if {$routed} {
    read_spef $::env(SPEF_TOP)
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $::env(SPEF_TILE)
    }
    puts "flat_timing: routed netlists, SPEF of the top and of [llength $tiles] tiles, propagated clocks"
    report_parasitic_annotation
  } else {
    puts "flat_timing: no SPEF read, so wires have no load and clocks are ideal"
  }
} message]} {
  fail $message
}

# setup and hold by scene
set setup_worst 1e30
set hold_worst 1e30
set setup_total 0.0
set hold_total 0.0
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
  set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
  set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
  puts [format "flat_timing: %-10s setup WNS %8.3f TNS %9.3f, hold WNS %7.3f TNS %9.3f ns" $name $setup $setup_tns \
    $hold $hold_tns]
  set setup_worst [expr {min($setup_worst, $setup)}]
  set hold_worst [expr {min($hold_worst, $hold)}]
  set setup_total [expr {$setup_total + $setup_tns}]
  set hold_total [expr {$hold_total + $hold_tns}]
}
if {[llength [sta::scenes]] != 4} {
  fail "[llength [sta::scenes]] scenes timed, 4 expected"
}

if {$setup_worst < 0 || $hold_worst < 0} {
  report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -slack_max 0
}

set figures [format "setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns over 4 scenes" $setup_worst \
  $setup_total $hold_worst $hold_total]
if {!$routed} {
  append figures ", placed netlists without SPEF"
}
if {$setup_worst < 0 || $hold_worst < 0} {
  fail $figures
}
puts "PASS flat_timing: $figures"
