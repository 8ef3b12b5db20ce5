set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set scene ${mode}_$corner
set routed [expr {$::env(SPEF_TOP) ne ""}]

proc fail {message} {
  puts "FAIL flat_timing $::scene: $message"
  exit 1
}

if {[catch {
  # inputs
  set sdc constraints/rsmp_top.$mode.sdc
  foreach file [list $sdc $::env(NETLIST_TOP) $::env(NETLIST_TILE) $::env(SPEF_TOP) $::env(SPEF_TILE)] {
    if {$file ne "" && ![file isfile $file]} {
      error "missing $file"
    }
  }
  if {$routed && $::env(SPEF_TILE) eq ""} {
    error "a top SPEF is given without the tile SPEF"
  }

  # libraries of the corner, as sign-off reads them
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  switch $corner {
    slow {
      set cells slow_1p08V_125C
      set arrays slow_1p08V_125C
    }
    fast {
      set cells fast_1p32V_m40C
      set arrays fast_1p32V_m55C
    }
    default {
      error "unknown corner $corner"
    }
  }
  read_liberty $platform/sg13g2_stdcell_$cells.lib
  read_liberty $memories/RM_IHPSG13_2P_512x32_c2_bm_bist_$arrays.lib
  read_liberty $platform/RM_IHPSG13_1P_64x64_c2_bm_bist_$arrays.lib

  # both levels, linked flat
  read_verilog $::env(NETLIST_TILE)
  read_verilog $::env(NETLIST_TOP)
  link_design rsmp_top
  set tiles [get_cells * -filter "ref_name == rsmp_tile"]
  if {[llength $tiles] != 4} {
    error "[llength $tiles] instances of rsmp_tile in the top, 4 expected"
  }

  # parasitics
  if {$routed} {
    read_spef $::env(SPEF_TOP)
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $::env(SPEF_TILE)
    }
  }

  # constraints
  # The SDC is read once the parasitics are in, with the tree marked as built, so that at_mean_arrival picks its
  # reference registers from routed latencies at this corner alone, as sign-off does. Sign-off reads the tiles and
  # SRAMs as macros and leaves them out of the mean clock arrival, so their clock pins are disabled while the SDC is
  # read, and the flat run counts from the same mean of the top's own registers.
  set ::clock_tree_built $routed
  set macro_clocks [concat \
    [get_pins -of_objects [get_nets -of_objects [get_pins u_tile*/clk]] -filter "direction == input"] \
    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *CLK"]]
  if {[llength $macro_clocks] < [llength $tiles]} {
    error "clock pins of the tiles and SRAMs not found"
  }
  set_disable_timing $macro_clocks
  read_sdc $sdc
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    set mean($clock) [mean_clock_arrival $clock]
  }
  unset_disable_timing $macro_clocks
  if {$routed} {
    set_propagated_clock [all_clocks]
  }

  sta::worst_slack_cmd max
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    set latency [lindex [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1] $clock] 1]
    puts [format "flat_timing: %s port delays count from %s at %.3f ns, mean %.3f ns" $clock $pin \
      [expr {$latency * 1e9}] $mean($clock)]
  }
} message]} {
  fail $message
}

# annotation
# A driver may stay unannotated only where nothing is connected to its output: the extractor writes no net for
# the tree's dummy loads, for unused SRAM outputs and unread inputs, or for buffers that the ECO left unloaded.
if {$routed} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "cannot read report_parasitic_annotation"
  }
  set unloaded 0
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [sta::get_port_pin_error driver $name]
    }
    set loads 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
    }
    if {$loads} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  puts "flat_timing: parasitics: $bare unannotated and $partial partially unannotated drivers,\
    $unloaded of them without a load"
  foreach name [lrange $loaded 0 9] {
    puts "flat_timing: unannotated driver $name"
  }
  if {[llength $loaded] || $partial} {
    fail "[expr {[llength $loaded] + $partial}] loaded drivers without full parasitics"
  }
} else {
  puts "flat_timing: no SPEF read, so wires have no load and clocks are ideal"
}

# optional path reports
if {[info exists ::env(FLAT_REPORTS)] && $::env(FLAT_REPORTS) ne ""} {
  source $::env(FLAT_REPORTS)
}

# slack
# The slow corner is judged on setup and hold, the fast one on hold, and fast setup is only printed.
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set setup_total [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set hold_total [expr {[sta::total_negative_slack_cmd min] * 1e9}]
set figures [format "setup WNS %.3f TNS %.3f ns, hold WNS %.3f TNS %.3f ns" $setup $setup_total $hold $hold_total]
if {!$routed} {
  append figures ", placed netlists without SPEF"
}

set failed [expr {$hold < 0 || ($corner eq "slow" && $setup < 0)}]
if {$failed} {
  report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded -slack_max 0 -digits 4
}
if {$failed} {
  fail $figures
}
puts "PASS flat_timing $scene: $figures"
