source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/../common/port_budgets.tcl
source [file dirname [info script]]/../common/endpoints.tcl
source [file dirname [info script]]/../common/diodes.tcl

set build $::env(BUILD_DIR)
set tile_views $::env(TILE_VIEWS)
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set_thread_count $::env(THREADS)

proc read_libraries {corner} {
  foreach lib [liberty_files $corner $::srams] {
    read_liberty $lib
  }
  read_liberty $::tile_views/rsmp_tile_$corner.lib
}

# the top routes signals on Metal2 to Metal5 and keeps TopMetal1 and TopMetal2 for the grid
proc set_top_layers {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  # Capacitance of the routing layers, fitted by scripts/fit_layer_rc.py to the extraction of the routed top
  # (run T5: 16,037 nets of 20 um or more, least squares on each net's length by layer). The platform's
  # figures give Metal5 less than half of what extraction finds here, where it runs over the Metal4 of the
  # tiles and SRAMs: a long net of the band was estimated at a third of its extracted capacitance, and setup
  # read -0.09 ns at global route and -1.00 ns once extracted. The corners scale it as their parasitics do.
  set scale [dict create slow 1.12 fast 0.88]
  set scenes [sta::scenes]
  foreach {layer capacitance} {Metal2 1.47e-4 Metal3 1.84e-4 Metal4 1.24e-4 Metal5 1.97e-4} {
    if {[llength $scenes] > 1} {
      foreach scene $scenes {
        set_layer_rc -layer $layer -capacitance [expr {$capacitance * [dict get $scale $scene]}] -corner $scene
      }
    } else {
      set_layer_rc -layer $layer -capacitance [expr {$capacitance * [dict get $scale slow]}]
    }
  }
  # The clock nets are routed on Metal4 and Metal5, so the tree stage estimates them with those layers. On T12's
  # tree database the platform's clock wire figures put the earliest port register at -0.249 ns from the mean,
  # global routing at -0.445 ns, and the two layers' figures at -0.435 ns.
  foreach scene $scenes {
    if {[llength $scenes] > 1} {
      set_wire_rc -clock -layers {Metal4 Metal5} -corner $scene
    } else {
      set_wire_rc -clock -layers {Metal4 Metal5}
    }
  }
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# the back end repairs at the slow and fast corners in one session
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner $::srams] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::tile_views/rsmp_tile_$corner.lib
  }
}

# Functional constraints with scan_en left free, so that the shift paths into SCD get hold repair. test_mode
# stays at 0, because it reaches the reset trees and the SRAM enables, whose shift timing is judged at 40 ns.
proc read_constraints {} {
  record_port_delays
  read_sdc $::env(SDC)
  stop_recording_port_delays
  if {[llength [sta::scenes]] > 1} {
    apply_port_budgets fast slow
  }
  unset_case_analysis [get_ports scan_en]
  # the scan enable changes only between shift and capture, so its setup is judged at the shift period
  set_false_path -setup -from [get_ports scan_en]
  # The tile's timing view holds its 2.0 ns of clock insertion without the 5% derate that flat timing applies,
  # which hid a hold miss of 0.054 ns into tile 2 in run T6, so hold into the tiles is repaired with 0.1 ns more.
  set_clock_uncertainty -hold 0.15 [get_pins u_tile*/clk]
}

proc report_stage {stage} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "%s: %s setup slack %.3f tns %.3f, hold slack %.3f tns %.3f ns" $stage $name \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  report_design_area
  puts "$stage: instances [llength [[ord::get_db_block] getInsts]]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -format full_clock_expanded \
    > $::build/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -format full_clock_expanded \
    > $::build/${stage}_hold.rpt
}

# Database objects in the order of their names. Tcl sorts them by their handles, which follow memory addresses:
# the root gates, sorted so, met the trunk's two feed nets in a different order in each of two builds of 004c6f4,
# and the routes differed from there on.
proc by_name {objects} {
  set pairs {}
  foreach object [lsort -unique $objects] {
    lappend pairs [list [$object getName] $object]
  }
  return [lmap pair [lsort -index 0 $pairs] {lindex $pair 1}]
}

# The router numbers the access points of its incremental pin access in thread order, so a database written with
# them differs from run to run. Every round after routing drops them before its write, and the next computes them again.
proc drop_access_points {} {
  foreach access_point [[ord::get_db_block] getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
}

# Metal2 windows of an SRAM's pin edge
# The routing stage obstructs Metal2 over the pin-edge keep-out except for windows round the connected pins: each
# pin's span along the edge, widened by 0.5 um, and pins whose widened spans come within 0.5 um of each other
# share a window (flow/top/route.tcl). The window of each connected pin is returned as a dictionary from pin name
# to the window's number, counted along the edge.
proc sram_pin_windows {sram} {
  set margin [expr {round(0.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set spans {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend spans [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}] [[$iterm getMTerm] getName]]
  }
  set windows [dict create]
  set window -1
  set open ""
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high name
    if {$open eq "" || $low - $open >= $margin} {
      incr window
    }
    set open [expr {$open eq "" ? $high : max($open, $high)}]
    dict set windows $name $window
  }
  return $windows
}

# Nets over the fanout limit of 8 get their loads split by position among new buffers. The tree builder can leave
# a clock buffer of a dense branch with up to 16 loads, and repair leaves some signal nets, such as synthesis
# buffers that drive the select pins of the fixed SRAM capture cells. A macro pin and the diode on the same net
# that guards it (flow/common/diodes.tcl) go to one buffer together and count as two loads.
proc split_wide_nets {type master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  for {set pass 0} {$pass < 3} {incr pass} {
    set split 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne $type} continue
      set inputs {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
      if {[llength $inputs] <= 8} continue

      # units of loads that move together: a guarded pin with its diodes, or a load alone
      set guards [dict create]
      foreach iterm $inputs {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
        set pin [guarded_pin $inst]
        if {$pin ne "NULL" && [$pin getNet] eq $net} {
          dict lappend guards $pin $iterm
        }
      }
      set guarding [concat {*}[dict values $guards]]
      set units {}
      foreach iterm $inputs {
        if {[lsearch -exact $guarding $iterm] >= 0} continue
        lassign [$iterm getAvgXY] found x y
        set members [list $iterm]
        if {[dict exists $guards $iterm]} {
          lappend members {*}[dict get $guards $iterm]
        }
        lappend units [list $x $y $members]
      }

      set units [lsort -integer -index 0 $units]
      set groups [expr {([llength $inputs] + 7) / 8}]
      set size [expr {([llength $inputs] + $groups - 1) / $groups}]
      set chunks {}
      set chunk {}
      set weight 0
      foreach unit $units {
        set count [llength [lindex $unit 2]]
        if {$weight > 0 && $weight + $count > $size} {
          lappend chunks $chunk
          set chunk {}
          set weight 0
        }
        lappend chunk $unit
        incr weight $count
      }
      lappend chunks $chunk

      foreach chunk $chunks {
        set name split_[incr ::split_count]
        while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
          set name split_[incr ::split_count]
        }
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block $name]
        $branch setSigType $type
        set x 0
        set y 0
        foreach unit $chunk {
          lassign $unit load_x load_y members
          set x [expr {$x + $load_x}]
          set y [expr {$y + $load_y}]
          foreach iterm $members {
            $iterm disconnect
            $iterm connect $branch
          }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation [expr {$x / [llength $chunk]}] [expr {$y / [llength $chunk]}]
        $buffer setPlacementStatus PLACED
      }
      incr split
    }
    puts "fanout: $split [string tolower $type] nets split in pass $pass"
    if {!$split} break
  }
}
set split_count 0

# The diodes that guard SRAM pins join the nets of their pins again (flow/common/diodes.tcl), and the nets that they
# then take over the fanout limit are split with each pin and its diode together. Each stage that buffers, splits
# or merges nets after the clock tree runs it after its last such change, before the legalization; before the tree,
# whose clock nets are still signal nets, the stages rejoin the diodes alone. The nets that the diodes left or
# joined are returned.
proc keep_diodes_at_pins {} {
  set touched [rejoin_macro_pin_diodes]
  split_wide_nets SIGNAL sg13g2_buf_2
  return $touched
}

# Setup repair can string dozens of single-load rebuffer cells into a delay line on a path that it then fails
# to close (a chain of 42 buf_1 cells on the interpolator's dy_sum after the clock tree, 0.42 ns of the slack).
# Every rebuffer cell that drives or is driven by another rebuffer cell is removed, and repair runs again.
# remove_buffers strips every buffer when it is given no name, so it is called only with names found here.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set chained 0
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      set chained 1
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
      set chained 1
    }
    if {$chained} { lappend names [$inst getName] }
  }
  puts "rebuffer chains: [llength $names] cells removed"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# The kit's extraction rules are nominal, so the slow corner reads the capacitance 12% higher and the fast
# corner 12% lower, the spread of its other rule sets. extract_parasitics drops the router's patches from the
# database, so the database must be written first.
proc write_parasitics {name} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $::build/$name.spef

  # write_spef stamps the date, which is blanked so that a rebuild gives the same files
  set file [open $::build/$name.spef]
  set text [regsub -line {^\*DATE ".*"$} [read $file] {*DATE ""}]
  close $file
  set file [open $::build/$name.spef w]
  puts -nonewline $file $text
  close $file
  if {![regexp {\*C_UNIT 1 PF} $text]} {
    error "parasitics: $name.spef does not give its capacitance in PF"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $::build/${name}_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $::build/${name}_$corner.spef
  }
}
