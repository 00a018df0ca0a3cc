read_db $::env(PICTURE_DB)

# supply straps would hide the cells
save_image -resolution 2.6 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
