source [file dirname [info script]]/setup.tcl

# Every layer up to TopMetal2 carries the top's wires or grid, so each is blocked over all its shapes and only the
# pins stay open.
read_db $build/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rsmp_top.lef
