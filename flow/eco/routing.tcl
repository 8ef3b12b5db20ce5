# Cells of the start stay where they are while new cells are legalized.
set file [open $::build/eco_start_cells.txt]
set start_cells [dict create]
foreach line [split [string trim [read $file]] \n] {
  dict set start_cells {*}$line
}
close $file

# A start cell that a repair resized is legalized with the new cells, and the change record lists it.
proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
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

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# antennas
# repair_antennas stopped the session on this database (signal 11 in RepairAntennas::setDiodeLoc), so each gate
# pin that check_antennas reports gets a diode beside its cell, and the nets are routed again.
proc antenna_pins {report} {
  set pins {}
  set net ""
  set pin ""
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} continue
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && [lsearch -exact $pins [list $net $pin]] < 0} {
      lappend pins [list $net $pin]
    }
  }
  close $file
  return $pins
}

proc guard_antennas {stage} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  for {set pass 0} {$pass < 3} {incr pass} {
    check_antennas -report_file $::build/${stage}_antennas_$pass.rpt
    set pins [antenna_pins $::build/${stage}_antennas_$pass.rpt]
    puts "eco: [llength $pins] gate pins over an antenna limit"
    if {![llength $pins]} break
    set nets {}
    foreach entry $pins {
      lassign $entry net_name pin_name
      set split [string last / $pin_name]
      set inst [$::block findInst [string range $pin_name 0 [expr {$split - 1}]]]
      set net [$::block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: no pin $pin_name on $net_name in the database"
      }
      set diode [odb::dbInst_create $::block $diode_master eco_diode_[incr ::diodes]]
      [$diode findITerm A] connect $net
      $diode setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
      $diode setPlacementStatus PLACED
      lappend nets $net
      puts "eco: diode beside $pin_name"
    }
    legalize_new
    global_connect
    global_route -start_incremental -allow_congestion
    destroy_wires $nets
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $::build/${stage}_route_drc.rpt -verbose 1
    if {[detailed_route_num_drvs] > 0} {
      error "eco: [detailed_route_num_drvs] routing violations left after the diodes"
    }
  }
  if {[check_antennas -report_file $::build/${stage}_antennas.rpt]} {
    error "eco: antenna violations left"
  }
}
set diodes [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] eco_diode_*]]
