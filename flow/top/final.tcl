source [file dirname [info script]]/setup.tcl

read_db $build/5_5_fill.odb
read_corners {slow fast}
set ::clock_tree_built 1
set_top_layers

# Verilog keeps nets and instances in one name space, and the fanout split names each new buffer and its net
# alike (split_N), so the final netlist did not compile ('split_1' has already been declared). A net that shares
# its name with an instance gets a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances"

# final database and netlist
# The router numbers the access points of its incremental pin access in thread order, so they are removed and the
# database repeats from run to run. Nothing after this stage reads them.
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v

# reports at the slow and fast corners on extracted parasitics
write_parasitics 6_final
read_constraints
report_stage 6_final
report_endpoints $build 6_final
report_clock_skew -setup
report_clock_skew -hold
check_antennas -report_file $build/6_final_antennas.rpt
report_power -corner slow > $build/6_final_power.rpt
