# Top picture

source flow/common/kit.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

# Read the layout
read_top_lefs
read_def $::env(PICTURE_DEF)

# Draw cells and macros, without the supply straps that would cover them
save_image -resolution 1.6 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} $::env(PICTURE_PNG)
puts "-- picture: $::env(PICTURE_PNG)"
