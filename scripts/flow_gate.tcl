source $::env(FLOW_DIR)/common/openroad.tcl

# hardened blocks of a level above, by their abstract views
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] {
  read_lef $lef
}
foreach lib [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}] {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set failures {}

# spare cells in use
source [file join [file dirname [info script]] used_spares.tcl]
set used [used_spares gate]
lappend failures {*}[spare_list_failures $block $used]

# constraints that match nothing
# the SDC runs at global level, so the imported finders are replaced there by ones that log an empty match
set unmatched {}
foreach finder {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$finder {}
  proc ::$finder {args} [string map [list FINDER $finder] {
    set found [::sta::FINDER {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "FINDER $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# the block pin that drives a port, through the port's buffers
proc port_source {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set source $iterm
      }
    }
    if {$source eq "NULL"} {
      return NULL
    }
    set master [[$source getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      return $source
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return NULL
}

# unconstrained endpoints and the rest of check_setup
# Until the chains are stitched the scan inputs of the flops are open, so open pins are counted apart and pass. A
# placed block's chains are not stitched either, so its scan_out pins have no arc in its model, and a port that such a
# pin drives passes too. The spare cells' clock gate is tied off and their flops are held in reset, so their pins pass
# as well, except those of a spare cell in use, which are judged as functional pins.
set report [file rootname $::env(ODB)].[file rootname [file tail $::env(SDC)]].check_setup.rpt
check_setup -verbose > $report
set file [open $report]
set open_pins 0
set open_block_chains 0
set spare_pins 0
set heading ""
set listed 1
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[string match "Warning:*" $line]} {
    if {!$listed} {
      lappend failures "check_setup: $heading"
    }
    set heading $line
    set listed 0
    continue
  }
  set listed 1
  if {[regexp {^(u_tile\d+/)?(spare_\d\d_\w+)/\w+$} [string trim $line] -> tile spare] && ($tile ne "" || $spare ni $used)} {
    incr spare_pins
    continue
  }
  set iterm [$block findITerm [string map {[ \\[ ] \\]} [string trim $line]]]
  if {[string match "*unconstrained endpoint*" $heading] && $iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    incr open_pins
    continue
  }
  set bterm [$block findBTerm [string trim $line]]
  if {[string match "*unconstrained endpoint*" $heading] && $bterm ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
    set source [port_source $bterm]
    if {$source ne "NULL" && [[[$source getInst] getMaster] isBlock] && [string match scan_out* [[$source getMTerm] getName]]} {
      incr open_block_chains
      continue
    }
  }
  lappend failures "check_setup: $heading [string trim $line]"
}
if {!$listed} {
  lappend failures "check_setup: $heading"
}
close $file
puts "gate: $open_pins unconstrained endpoints are open pins"
puts "gate: $open_block_chains unconstrained ports are driven by a block's scan_out pin"
puts "gate: $spare_pins pins of spare cells in check_setup"

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}

# orientations allowed by each LEF SYMMETRY
set all_eight {R0 R90 R180 R270 MX MY MXR90 MYR90}
set orientations [dict create \
  {} {R0} \
  {X} {R0 MX} \
  {Y} {R0 MY} \
  {X Y} {R0 MX MY R180} \
  {R90} {R0 R90 R180 R270} \
  {X R90} $all_eight \
  {Y R90} $all_eight \
  {X Y R90} $all_eight]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  set symmetry {}
  foreach {axis query} {X getSymmetryX Y getSymmetryY R90 getSymmetryR90} {
    if {[$master $query]} {
      lappend symmetry $axis
    }
  }
  if {[$inst getOrient] ni [dict get $orientations $symmetry]} {
    lappend failures "macro $name has orientation [$inst getOrient], which SYMMETRY {$symmetry} of [$master getName] does not allow"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}

# globally placed cells are off their rows, so the grid is checked on its own and the cells by their pins above
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend failures "grid of [$net getName]: $message"
  }
}

puts "gate: [llength $macros] macros, [llength [$block getInsts]] instances, [llength $failures] failures"
foreach failure [lrange $failures 0 49] {
  puts "gate: $failure"
}
if {[llength $failures]} {
  puts "gate: FAIL"
  exit 1
}
puts "gate: PASS"
