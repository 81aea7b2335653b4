# Picture of a layout
#
# Run in the open OpenROAD with QT_QPA_PLATFORM=offscreen, PICTURE_DEF and PICTURE_PNG.

source flow/common/kit.tcl
read_kit_lefs
read_def $::env(PICTURE_DEF)
save_image -resolution 0.5 $::env(PICTURE_PNG)
puts "-- picture: $::env(PICTURE_PNG)"
