foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and macros, without the supply grid
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_FILE)
