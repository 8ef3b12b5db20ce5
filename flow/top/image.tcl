# picture of the routed top without the power grid and the fillers
read_db $::env(BUILD_DIR)/6_final.odb
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(BUILD_DIR)/rsmp_top_final.png
