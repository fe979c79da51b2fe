# Layout picture from a DEF

source flow/common.tcl
read_physical
read_def $::env(DEF)

save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE)
