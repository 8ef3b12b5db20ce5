# spare cells that a change has put to use
# USED_SPARES names a file with one instance name a line. Without it, or with an empty file, no spare is used.
proc used_spares {label} {
  if {![info exists ::env(USED_SPARES)] || $::env(USED_SPARES) eq ""} {
    return {}
  }
  if {[catch {open $::env(USED_SPARES)} file]} {
    puts "FAIL $label: cannot read the used spare cells: $file"
    exit 1
  }
  set names {}
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $file
  puts "$label: [llength $names] used spare cells from $::env(USED_SPARES)"
  return $names
}

# A spare cell left out of the list must stand as its island left it, with every input but the clock open or on a
# spare tie cell, and a listed cell with inputs must have one that is not. A spare wired into logic but missing
# from the list would otherwise pass as idle.
proc spare_list_failures {block used} {
  set failures {}
  foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend failures "used spare cell $name is not in the database"
    } elseif {![regexp {^spare_\d\d_} $name]} {
      lappend failures "used spare cell $name is not a spare cell"
    }
  }
  set wired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_\d\d_} $name]} continue
    set inputs 0
    set pins {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND} || $pin eq "CLK"} continue
      incr inputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [regexp {^spare_\d\d_tie(low|high)\d+$} [[$driver getInst] getName]]} continue
      lappend pins [list $pin [$net getName]]
    }
    if {$name ni $used && [llength $pins]} {
      lassign [lindex [lsort -index 0 $pins] 0] pin net
      lappend wired "spare cell $name is not in the used list, but its pin $pin is on $net"
    } elseif {$name in $used && $inputs && ![llength $pins]} {
      lappend wired "used spare cell $name has every input open or tied as its island left it"
    }
  }
  return [concat $failures [lsort $wired]]
}
