# Macro pins between routing tracks

# Return the smallest x at or after the given one that puts the pin column of a
# macro with its pins on one side edge midway between two M5 tracks. An M5 track
# inside the 24 nm pins lets the router drop vias there, and their M4 pads break
# end-of-line spacing to the macro's M4 supply bars.
proc pin_clear_x {master orient x} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M5]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [$grid getGridX]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set pin_center {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set box [$mterm getBBox]
      set pin_center [expr {([$box xMin] + [$box xMax]) / 2}]
      break
    }
  }
  if {$orient eq "MY"} {
    set pin_center [expr {[$master getWidth] - $pin_center}]
  }
  set start [expr {round($x * $dbu)}]
  set target [expr {$origin + $pitch / 2}]
  set shift [expr {(($target - $start - $pin_center) % $pitch + $pitch) % $pitch}]
  return [expr {($start + $shift) / double($dbu)}]
}
