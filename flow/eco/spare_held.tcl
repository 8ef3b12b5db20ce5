source [file dirname [info script]]/../top/setup.tcl

set started [clock milliseconds]
proc step {name} {
  set now [clock milliseconds]
  puts [format "held: %-28s %8.1f s" $name [expr {($now - $::started) / 1000.0}]]
  set ::started $now
}

# the change to make, spare_change.tcl unless CHANGE names another
set change [file dirname [info script]]/spare_change.tcl
if {[info exists ::env(CHANGE)]} {
  set change $::env(CHANGE)
}

# touched nets lose their wires and are listed with their pins
proc release_touched {} {
  set file [open $::build/touched.txt w]
  foreach net $::touched {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    puts $file "[$net getName] $pins"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  close $file
}

# a net's route from its DEF statement, encoded as the DEF reader would, its paths in reverse order if asked
proc encode_wire {net statement reverse} {
  set tech [[ord::get_db] getTech]
  set words [string map {( " ( " ) " ) "} $statement]
  set start [string first "+ ROUTED" $words]
  if {$start < 0} {
    return
  }
  set paths [lrange [split [string map {"+ ROUTED" \x01 NEW \x01} [string range $words $start end]] \x01] 1 end]
  if {$reverse} {
    set paths [lreverse $paths]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    set tokens [split [regsub -all {\s+} [string trim [string map {";" ""} $path]] " "] " "]
    $encoder newPath [$tech findLayer [lindex $tokens 0]] ROUTED
    set index 1
    set x ""
    set y ""
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      if {$token eq "("} {
        if {[lindex $tokens [expr {$index + 1}]] ne "*"} { set x [lindex $tokens [expr {$index + 1}]] }
        if {[lindex $tokens [expr {$index + 2}]] ne "*"} { set y [lindex $tokens [expr {$index + 2}]] }
        if {[lindex $tokens [expr {$index + 3}]] ne ")"} {
          error "held: a point with a wire extension on [$net getName] is not handled"
        }
        $encoder addPoint $x $y
        incr index 4
      } elseif {$token eq "RECT"} {
        $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
        incr index 7
      } elseif {$token eq "+"} {
        break
      } else {
        set via [$tech findVia $token]
        if {$via eq "NULL"} {
          error "held: via $token is not in the technology"
        }
        $encoder addTechVia $via
        incr index
      }
    }
  }
  $encoder end
}

# The router moves other nets' wires in the database whatever their wire type. Every other net is therefore made
# a special net in a DEF that a fresh session routes, and the touched nets' routes are copied back into the
# database, so each step is a session of its own.
switch $::env(STEP) {
  edit {
    read_db $::env(ODB)
    set block [ord::get_db_block]
    write_def $build/before.def
    source $change
    release_touched
    if {[info exists used]} {
      set file [open $build/spare_used.txt w]
      puts -nonewline $file [join [lsort [lmap inst $used {$inst getName}]] \n]\n
      close $file
    }
    write_def $build/patched.def
    step edit
  }
  route {
    foreach lef [lef_files $srams] {
      read_lef $lef
    }
    read_lef $tile_views/rsmp_tile.lef
    read_def $build/held.def
    set block [ord::get_db_block]
    set special 0
    set boxes 0
    set supply_boxes 0
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      incr special
      foreach swire [$net getSWires] {
        set count [llength [$swire getWires]]
        incr boxes $count
        if {[$net getSigType] in {POWER GROUND}} { incr supply_boxes $count }
      }
    }
    puts "held: [llength [$block getNets]] nets, $special special with [expr {$boxes - $supply_boxes}] signal shapes"
    step read_def

    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.2
    set_global_routing_layer_adjustment Metal4-Metal5 0.1
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    global_route -allow_congestion -congestion_report_file $build/held_congestion.rpt -verbose
    step global_route

    detailed_route -output_drc $build/held_route_drc.rpt -verbose 1
    puts "held: [detailed_route_num_drvs] routing violations left"
    step detailed_route

    write_def $build/routed.def
    step write_def
  }
  splice {
    read_db $::env(ODB)
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    source $change
    release_touched
    step edit

    # routes of the touched nets from the routed DEF, encoded as the DEF reader would
    set file [open $build/routed.def]
    set text [read $file]
    close $file
    regexp {\nNETS [0-9]+ ;\n(.*)\nEND NETS} $text -> nets
    set routes [dict create]
    foreach statement [split [string map {";\n" \x01} $nets] \x01] {
      if {![regexp {^\s*-\s+(\S+)} $statement -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL" || [lsearch -exact $touched $net] < 0} continue
      dict set routes $name $statement
      encode_wire $net $statement 0
    }
    if {[dict size $routes] != [llength $touched]} {
      error "held: [dict size $routes] of [llength $touched] touched nets found in the routed DEF"
    }
    puts "held: [dict size $routes] nets wired from the routed DEF"
    step splice

    # A net that the extraction splits is written again with its paths in the reverse order, which joins a
    # junction that the first order cut (run record Release 1.5). Nothing but its wire changes.
    source $::env(FLOW_DIR)/common/whole_nets.tcl
    set split [split_nets]
    foreach name $split {
      set net [$block findNet $name]
      if {[lsearch -exact $touched $net] < 0} {
        error "held: $name, which the change did not touch, is split by the extraction"
      }
      odb::dbWire_destroy [$net getWire]
      encode_wire $net [dict get $routes $name] 1
      puts "held: $name written again in reverse order"
    }
    if {[llength $split]} {
      set split [split_nets]
      if {[llength $split]} {
        error "held: [llength $split] nets still split by the extraction ([join $split { }])"
      }
    }
    puts "held: every touched net extracts whole"
    step whole_nets

    check_antennas -report_file $build/held_antennas.rpt
    if {![design_is_routed]} {
      puts "held: the design has unrouted nets"
    }
    write_db $build/held.odb
    write_def $build/after.def
    step write_db_def

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $build/held.spef
    step extract_parasitics
  }
}
