# Pin rows by query

# Return the ports that match the expressions, each bus in bit order
proc ports_in_order {expressions} {
  set block [ord::get_db_block]
  set names {}
  foreach expression $expressions {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^$expression\$" [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach name [lsort -dictionary $found] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  return $names
}

# Spread ports evenly along a stretch of one die edge
proc place_pin_row {names edge from to layer} {
  set count [llength $names]
  if {$count == 0} {
    utl::error FLW 902 "No ports for the row on the $edge edge from $from to $to."
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]
  set pitch [expr {($to - $from) / double($count)}]
  set track [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]
  if {$pitch < 2 * $track} {
    utl::error FLW 903 "$count ports do not fit on $layer from $from to $to."
  }
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $pitch}]
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
