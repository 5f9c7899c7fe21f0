# Layout picture

source $::env(FLOW_DIR)/lib/kit.tcl

# Read the layout
read_kit_lef
read_def $::env(PICTURE_DEF)

# Show cells, macros and pins without the supply grid
set hidden {Nets/Power Nets/Ground}
foreach layer {M1 M2 M3 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden Layers/$layer
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

# Draw it 1,600 pixels wide, or as wide as PICTURE_WIDTH asks
set width_pixels 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width_pixels $::env(PICTURE_WIDTH)
}
set die [[ord::get_db_block] getDieArea]
set width_um [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
file delete $::env(PICTURE_PNG)
save_image -resolution [expr {$width_um / $width_pixels}] {*}$options $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  puts "picture: no picture was written"
  exit 1
}
puts "picture: wrote $::env(PICTURE_PNG)"
