# Picture of the routed smem: controllers, cells and signal wires, without
# fill, taps, tracks and supplies
# TOP_DB=build/top/6_final.odb TOP_IMAGE=X.png openroad -no_init -exit flow/smem/image.tcl

read_db $::env(TOP_DB)
save_image -width 700 \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Blockages/Placement false} \
  $::env(TOP_IMAGE)
