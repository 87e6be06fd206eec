foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply nets hide the macros and cells at this size.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
