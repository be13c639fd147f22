# Spare cells of the top

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block
set dbu $::dbu
set db [ord::get_db]

# Return the mean place of the registers whose names start with any of the prefixes, in um
proc mean_place {prefixes} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 970 "No register starts with $prefixes."
  }
  return [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
}

# Return the loads of a net, through buffers
proc net_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$depth < 8 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[net_loads $output [expr {$depth + 1}]]
      }
    } else {
      lappend loads $inst
    }
  }
  return $loads
}

proc register_named {prefix} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {([string equal $name $prefix] || [string first "${prefix}\$_" $name] == 0) && [[$inst getMaster] isSequential]} {
      return $inst
    }
  }
  utl::error FLW 971 "No register $prefix."
}

# Find the cluster places: the decision gates that read the discard and hold controls, each lane's
# head record flags, the register block, and a grid over the band of standard cells
set clusters {}
set step $::env(SPARE_DENSE_STEP)
set index 0
foreach {control offset_y} [list u_read_engine.discard_set 0 u_read_engine.hold_set $step] {
  set output [[[register_named $control] findITerm QN] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set decision_gates [net_loads $output 0]
  foreach inst $decision_gates {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
  }
  set decision_x [expr {$sum_x / [llength $decision_gates]}]
  set decision_y [expr {$sum_y / [llength $decision_gates]}]

  # Put two clusters among each control's readers, which the placer can set far apart. Where the
  # readers meet, the four clusters stand in two rows.
  foreach offset_x [list -$step $step] {
    lappend clusters [list decision_$index [expr {$decision_x + $offset_x}] [expr {$decision_y + $offset_y}] \
      $::env(SPARE_FULL_MIX) SL]
    incr index
  }
}

foreach lane {0 1 2 3} {
  set prefixes {}
  foreach record {first second} {
    foreach bit $::env(SPARE_FLAG_BITS) {
      lappend prefixes "u_read_engine.g_lane\\\[$lane\\\].u_prefetch.$record\\\[$bit\\\]\$"
    }
  }
  lassign [mean_place $prefixes] x y
  lappend clusters [list head_lane$lane $x $y $::env(SPARE_HEAD_MIX) SL]
}

# Give the head record flags a strong drive. The ECO's rule reads each flag beside its base loads and
# carries it to the decision clusters: on release 1.4's base, lane 0's first[112] was an SDFHx1, which
# drove its 19 fF in the ECO with a 232 ps edge and took 191 ps of the loop path that missed by 13 ps
# (run record 014).
set flag_master [$db findMaster $::env(SPARE_FLAG_MASTER)]
if {$flag_master eq "NULL"} {
  utl::error FLW 983 "No master $::env(SPARE_FLAG_MASTER)."
}
set swapped 0
set flags 0
foreach lane {0 1 2 3} {
  foreach record {first second} {
    foreach bit $::env(SPARE_FLAG_BITS) {
      set inst [register_named "u_read_engine.g_lane\\\[$lane\\\].u_prefetch.$record\\\[$bit\\\]"]
      incr flags
      if {[[$inst getMaster] getName] ne [$flag_master getName]} {
        $inst swapMaster $flag_master
        incr swapped
      }
    }
  }
}
utl::info FLW 984 "Head record flags: $flags registers, $swapped moved to $::env(SPARE_FLAG_MASTER)."

lassign [mean_place u_control.u_registers.] registers_x registers_y
lappend clusters [list registers_0 [expr {$registers_x - $step}] $registers_y $::env(SPARE_FULL_MIX) L]
lappend clusters [list registers_1 [expr {$registers_x + $step}] $registers_y $::env(SPARE_FULL_MIX) L]

# Keep the grid points that lie among placed standard cells and away from the dense clusters
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isPlaced] && ![$master isBlock] && [$master getType] eq "CORE"} {
    lassign [$inst getLocation] x y
    lappend points [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  }
}
lassign $::env(SPARE_GRID_PITCH) pitch_x pitch_y
lassign $::env(SPARE_GRID_SPAN) low_x high_x
set core [$block getCoreArea]
set radius $::env(SPARE_GRID_RADIUS)
set grid 0
for {set y [expr {[$core yMin] / double($dbu) + $pitch_y / 2}]} {$y < [$core yMax] / double($dbu)} \
  {set y [expr {$y + $pitch_y}]} {
  for {set x $low_x} {$x <= $high_x} {set x [expr {$x + $pitch_x}]} {
    set near 0
    foreach {cell_x cell_y} $points {
      if {abs($cell_x - $x) < $radius && abs($cell_y - $y) < $radius} {
        incr near
      }
    }
    set clear 1
    foreach cluster $clusters {
      lassign $cluster name cluster_x cluster_y
      if {abs($cluster_x - $x) < $pitch_x / 2 && abs($cluster_y - $y) < $pitch_y / 2} {
        set clear 0
      }
    }
    if {$near >= $::env(SPARE_GRID_CELLS) && $clear} {
      lappend clusters [list grid_$grid $x $y $::env(SPARE_SMALL_MIX) R]
      incr grid
    }
  }
}

# Lay out each cluster in rows from its place: the gates, a buffer, a hold delay cell, a scan flop
# and the tie cell that holds every input. Detailed placement makes the places legal, and the flow
# then holds them (flow/scripts/spare_hold.tcl).
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width [expr {round($::env(SPARE_ROW_WIDTH) * $dbu)}]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set flop_master [$db findMaster $::env(SPARE_FLOP)]
set counts [dict create]
foreach cluster $clusters {
  lassign $cluster name cluster_x cluster_y mix vt
  set prefix spare_$name
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]

  foreach {function count} $mix {
    set master [$db findMaster ${function}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      utl::error FLW 972 "No master ${function}_ASAP7_75t_$vt."
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $function]_$copy]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend cells $inst
      dict incr counts [$master getName]
    }
  }

  set flop [odb::dbInst_create $block $flop_master ${prefix}_flop]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm D] connect $low
  lappend cells $flop
  dict incr counts [$flop_master getName]
  dict incr counts [$tie_master getName]

  set start_x [expr {round($cluster_x * $dbu) - $row_width / 2}]
  set x $start_x
  set y [expr {round($cluster_y * $dbu)}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $start_x + $row_width} {
      set x $start_x
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
  }
  $low setDoNotTouch 1
  foreach inst $cells {
    if {$inst ne $flop} {
      $inst setDoNotTouch 1
    }
  }
  utl::info FLW 973 [format "Spare cluster %s at (%.1f, %.1f): %d cells" $prefix $cluster_x $cluster_y [llength $cells]]
}
set total 0
dict for {master count} $counts {
  utl::info FLW 974 "Spare cells: $count $master"
  incr total $count
}
utl::info FLW 975 "Spare cells: $total in [llength $clusters] clusters"
