read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# the first functional scan flop by name
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![regexp {^spare_\d\d_} [$inst getName]]} {
    lappend flops [$inst getName]
  }
}
if {![llength $flops]} {
  puts "FAIL tie_flop_clock: no functional flop in $::env(ODB)"
  exit 1
}
set flop [$block findInst [lindex [lsort $flops] 0]]

# its clock pin moves to a new tie-low cell beside it
set clock [$flop findITerm CLK]
set old [$clock getNet]
$clock disconnect
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] tied_clock_tie]
lassign [$flop getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
foreach iterm [$tie getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} {
    $iterm connect [$block findNet [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]]
  }
}
set net [odb::dbNet_create $block tied_clock]
[$tie findITerm L_LO] connect $net
$clock connect $net
puts "tie_flop_clock: [$flop getName]/CLK moved from [$old getName] to tied_clock"

write_db $::env(OUTPUT)
if {[info exists ::env(NETLIST)]} {
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(NETLIST)
}
