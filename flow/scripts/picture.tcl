# Layout picture from DEF

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells and macros without supply and signal wires
set options {}
foreach option {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Misc/Instances/Names"} {
  lappend options -display_option [list $option false]
}

set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set pixels 1600
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}
# Draw a window of the die where one is given, in microns
if {[info exists ::env(PICTURE_AREA)]} {
  lassign $::env(PICTURE_AREA) left bottom right top
  set width [expr {$right - $left}]
  lappend options -area [list $left $bottom $right $top]
}
save_image {*}$options -resolution [expr {$width / double($pixels)}] $::env(PICTURE_PNG)
puts "Wrote $::env(PICTURE_PNG)"
