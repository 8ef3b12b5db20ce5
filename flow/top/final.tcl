source [file dirname [info script]]/setup.tcl

read_db $build/5_5_fill.odb
read_corners {slow fast}
set ::clock_tree_built 1
read_constraints
set_top_layers

# final database and netlist
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v

# reports at the slow and fast corners on extracted parasitics
write_parasitics 6_final
report_stage 6_final
report_clock_skew -setup
report_clock_skew -hold
check_antennas -report_file $build/6_final_antennas.rpt
report_power -corner slow > $build/6_final_power.rpt
