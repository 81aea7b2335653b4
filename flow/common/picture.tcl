# Picture of a layout
#
# Run in the open OpenROAD with QT_QPA_PLATFORM=offscreen, PICTURE_DEF and PICTURE_PNG.

source flow/common/kit.tcl
read_kit_lefs
read_def $::env(PICTURE_DEF)
set resolution 0.5
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(PICTURE_PNG)
puts "-- picture: $::env(PICTURE_PNG)"
