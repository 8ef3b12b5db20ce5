read_db $::env(ODB)

# Fillers have no signal pins and are left out of the logical netlist. Antenna diodes and ties stay, because
# they load or drive nets that the SPEF names.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
puts "netlist: left out [join $fillers {, }]"
write_verilog -remove_cells $fillers $::env(LOGICAL)

# physical netlist with supplies
write_verilog -include_pwr_gnd $::env(PHYSICAL)
