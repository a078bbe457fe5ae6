# Picture of a placed smem_bank: cells and macros, without taps, tracks and supplies

read_db $::env(BANK_DB)
save_image -width 480 \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Blockages/Placement false} \
  $::env(BANK_IMAGE)
