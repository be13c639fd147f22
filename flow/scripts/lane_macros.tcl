# Lane macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Collect the macros: packet buffer words in order, then the record FIFO
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]
set count [llength $macros]
if {$count != 11} {
  utl::error FLW 901 "Expected 11 fakeregfile_128x64 macros, found $count."
}
set master [[lindex $macros 0 1] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Stack up to three macros a column, with at least 2.16 um between them
set rows 3
while {$rows * $macro_height + ($rows - 1) * 2.16 > $core_height} {
  incr rows -1
}
set columns [expr {($count + $rows - 1) / $rows}]
set pairs [expr {($columns + 1) / 2}]

# Share the width left over: a narrow west band for the ingress registers,
# a wider east band for the read-out and record registers, and equal channels
set spare [expr {$core_width - $columns * $macro_width}]
set west_band [expr {round(0.14 * $spare / 0.054) * 0.054}]
set east_band [expr {round(0.27 * $spare / 0.054) * 0.054}]
set channel [expr {floor(($spare - $west_band - $east_band) / $pairs / 0.054) * 0.054}]
utl::info FLW 905 [format "Macros in %d columns of up to %d, west band %.2f um, channels %.2f um, east band %.2f um" \
  $columns $rows $west_band $channel [expr {$spare - $west_band - $pairs * $channel}]]

source [file join [file dirname [info script]] pin_tracks.tcl]

# Face each pair's pins into its channel, and keep each column flush with the core's top and bottom
set x [expr {$core_left + $west_band}]
set pitch [expr {($core_height - $macro_height) / max($rows - 1, 1)}]
set index 0
for {set column 0} {$column < $columns} {incr column} {
  set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
  # Keep back-to-back columns abutted: a gap under the spacing rule between their obstructions is a violation
  if {$column % 2 == 1 || $column == 0} {
    set x [pin_clear_x $master $orient $x]
  }
  for {set row 0} {$row < $rows && $index < $count} {incr row} {
    set y [expr {$core_top - $macro_height - $row * $pitch}]
    set y [expr {$row == $rows - 1 && $rows > 1 ? ceil($y / 0.048) * 0.048 : floor($y / 0.048) * 0.048}]
    set name [lindex $macros $index 0]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [lindex $macros $index 1] setPlacementStatus FIRM
    incr index
  }
  set x [expr {$x + $macro_width + ($column % 2 == 0 ? $channel : 0)}]
}
