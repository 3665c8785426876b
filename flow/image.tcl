foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and macros, without the supply grid
save_image -resolution 0.1 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_FILE)
