# Top floorplan geometry

# Lane column: 5.4 um from the west, north and south die edges and between lanes
set ::lane_gap 5.4

# Egress FIFO: two columns of six, a channel between them, output registers east of them
set ::fifo_rows 6
set ::fifo_gap 2.16
set ::fifo_channel 12.96
set ::output_band 12.96

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc die_size {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [micron [$die dx]] [micron [$die dy]]]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [micron [$core xMin]] [micron [$core yMin]] [micron [$core xMax]] [micron [$core yMax]]]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 921 "No master $name."
  }
  return [list [micron [$master getWidth]] [micron [$master getHeight]]]
}

# Lanes 0 and 1 upright, lanes 2 and 3 mirrored, so that every lane's
# record and control pins face the read engine at mid-height
proc lane_place {lane} {
  lassign [die_size] die_width die_height
  lassign [master_size cib_lane] width height
  set y [expr {$die_height - ($lane + 1) * ($height + $::lane_gap)}]
  set orient [expr {$lane < 2 ? "R0" : "MX"}]
  return [list $::lane_gap $y $orient]
}

# Egress FIFO macro k: row k/2 from the north, west column facing east, east column facing west
proc fifo_place {index} {
  lassign [die_size] die_width die_height
  lassign [core_box] core_left core_bottom core_right core_top
  lassign [master_size fakeregfile_64x64] width height
  set column_height [expr {$::fifo_rows * $height + ($::fifo_rows - 1) * $::fifo_gap}]
  set top [expr {($die_height + $column_height) / 2.0}]
  set row [expr {$index / 2}]
  set east_x [expr {$core_right - $::output_band - $width}]
  set west_x [expr {$east_x - $::fifo_channel - $width}]
  set y [expr {$top - ($row + 1) * $height - $row * $::fifo_gap}]
  if {$index % 2 == 0} {
    return [list $west_x $y MY]
  }
  return [list $east_x $y R0]
}

# Instances of a master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

# Region at mid-height in the band between the lanes and the FIFO, of the given height
proc engine_region {height} {
  lassign [die_size] die_width die_height
  lassign [master_size cib_lane] lane_width lane_height
  lassign [fifo_place 0] fifo_x fifo_y fifo_orient
  set left [expr {2 * $::lane_gap + $lane_width}]
  set right [expr {$fifo_x - 1.08}]
  return [list $left [expr {($die_height - $height) / 2}] $right [expr {($die_height + $height) / 2}]]
}
