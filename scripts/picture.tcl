foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros and one layer of the supply grid, without signal wires
set hidden {}
foreach layer $::env(IMAGE_HIDDEN_LAYERS) {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$hidden \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Nets/Reset} false} \
  -display_option {{Nets/Power} true} \
  -display_option {{Nets/Ground} true} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_FILE)
