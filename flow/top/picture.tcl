# Top picture

source flow/common/kit.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

# Read the layout, with the copy of the tile's abstract beside the DEF
set build [file dirname $::env(PICTURE_DEF)]
read_top_lefs
read_def $::env(PICTURE_DEF)

# Draw cells and macros, without the supply straps that would cover them
set resolution 1.6
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} $::env(PICTURE_PNG)
puts "-- picture: $::env(PICTURE_PNG)"
