# Top macro placement

source [file join [file dirname [info script]] top_plan.tcl]

# Lanes in one column on the west edge, lane 0 at the north
set lanes [instances_of cib_lane]
if {[llength $lanes] != 4} {
  utl::error FLW 922 "Expected 4 lanes, found [llength $lanes]."
}
set index 0
foreach entry $lanes {
  lassign [lane_place $index] x y orient
  puts "Lane [lindex $entry 0] at ($x, $y) $orient"
  place_macro -macro_name [lindex $entry 0] -location [list $x $y] -orientation $orient
  [lindex $entry 1] setPlacementStatus FIRM
  incr index
}

# Keep standard cells out of the channels between the lanes and beside their north and
# south ends. Over the lanes only M7 is free, so cells there draw wires into a 5.4 um gap.
# The blockages are soft, because the taps of these rows stand under them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [master_size cib_lane] lane_width lane_height
lassign [die_size] die_width die_height
set lane_left $::lane_gap
set lane_right [expr {$::lane_gap + $lane_width}]
set edges [list 0.0 $die_height]
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [lane_place $lane] x y orient
  lappend edges $y [expr {$y + $lane_height}]
}
set edges [lsort -real $edges]
foreach {bottom top} $edges {
  set blockage [odb::dbBlockage_create $block [expr {round($lane_left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($lane_right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}

# Keep the west channel for the ingress port buffers. With the narrow band east of the lanes, the
# placer spilled clock gates and prefetch registers into it, whose wires then crossed the lane column
# through the channels between the lanes.
set blockage [odb::dbBlockage_create $block 0 0 [expr {round($lane_left * $dbu)}] [expr {round($die_height * $dbu)}]]
$blockage setSoft
utl::info FLW 925 "Placement blockages over [expr {[llength $edges] / 2 + 1}] channels beside the lanes."

# Egress FIFO macros in bit order from the north
set fifo [instances_of fakeregfile_64x64]
if {[llength $fifo] != 12} {
  utl::error FLW 923 "Expected 12 fakeregfile_64x64 macros, found [llength $fifo]."
}
set index 0
foreach entry $fifo {
  lassign [fifo_place $index] x y orient
  puts "Macro [lindex $entry 0] at ($x, $y) $orient"
  place_macro -macro_name [lindex $entry 0] -location [list $x $y] -orientation $orient
  [lindex $entry 1] setPlacementStatus FIRM
  incr index
}

# Take in the gates that only a group's cells drive or load. Synthesis names the gates
# by number alone, and a region keeps out every cell that it does not hold, so a group's
# own gates would otherwise be placed far from it with their wires across the band.
proc serves_only {inst members} {
  set inputs 0
  set outputs 0
  set inputs_inside 1
  set outputs_inside 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set input [$iterm isInputSignal]
    if {$input} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    } else {
      continue
    }
    set inside [expr {[llength [$net getBTerms]] == 0}]
    foreach other [$net getITerms] {
      set far_side [expr {$input ? [$other isOutputSignal] : [$other isInputSignal]}]
      if {$far_side && ![dict exists $members [$other getInst]]} {
        set inside 0
      }
    }
    if {$input} {
      set inputs_inside [expr {$inputs_inside && $inside}]
    } else {
      set outputs_inside [expr {$outputs_inside && $inside}]
    }
  }
  return [expr {($inputs > 0 && $inputs_inside) || ($outputs > 0 && $outputs_inside)}]
}

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      lappend found [$other getInst]
    }
  }
  return $found
}

# Hold registers and the gates that serve only them in an inclusive region. Registers are never
# taken in as gates, so that one group does not pull in the next stage of another.
proc hold_in_region {name registers left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members {}
  foreach inst $registers {
    dict set members $inst 1
  }
  set pending {}
  dict for {inst one} $members {
    lappend pending {*}[neighbours $inst]
  }
  while {[llength $pending] > 0} {
    set next {}
    foreach inst [lsort -unique $pending] {
      if {[dict exists $members $inst] || [dict exists $::grouped $inst]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isFixed]} {
        continue
      }
      if {[serves_only $inst $members]} {
        dict set members $inst 1
        lappend next {*}[neighbours $inst]
      }
    }
    set pending $next
  }
  dict for {inst one} $members {
    $group addInst $inst
    dict set ::grouped $inst 1
  }
  utl::info FLW 924 [format "Region %s for %d registers and %d of their gates from (%.1f, %.1f) to (%.1f, %.1f)" \
    $name [llength $registers] [expr {[dict size $members] - [llength $registers]}] $left $bottom $right $top]
}
set ::grouped {}

# Keep the arrival-order queue at mid-height beside the read engine, since the lanes'
# start pulses would otherwise spread its rows over the whole column
lassign [engine_region $::queue_height] left bottom right top
set right [expr {$right - $::slice_width}]
set queue {}
foreach inst [$block getInsts] {
  if {[string match u_order_queue.* [$inst getName]]} {
    lappend queue $inst
  }
}
hold_in_region order_queue $queue $left $bottom $right $top

# Slice the egress datapath by FIFO macro. Each bit's final crossbar register and output stage
# are held beside the macro that stores the bit and the pin that sends it. Left free, the placer
# packed them at the north end of the column, and the FIFO's data crossed the die's mid-height
# three times over.
proc word_bit {name} {
  if {[regexp {^u_crossbar\.out_data\\?\[(\d+)\\?\]} $name -> bit]} {
    return [list packet $bit]
  }
  if {[regexp {^u_crossbar\.out_keep\\?\[(\d+)\\?\]} $name -> bit]} {
    return [list packet [expr {512 + $bit}]]
  }
  if {[string match {u_crossbar.out_last*} $name]} {
    return [list packet 576]
  }
  if {[regexp {^u_crossbar\.out_user\\?\[(\d+)\\?\]} $name -> bit]} {
    return [list packet [expr {577 + $bit}]]
  }
  if {[regexp {^u_egress_fifo\.u_(packet|record)\.u_output_stage\.(?:head|behind\\?\[\d+\\?\])\\?\[(\d+)\\?\]} \
    $name -> stream bit]} {
    return [list $stream $bit]
  }
  return {}
}

set slices {}
foreach inst [$block getInsts] {
  set found [word_bit [$inst getName]]
  if {[llength $found] == 2} {
    lassign $found stream bit
    dict lappend slices "$stream [expr {$bit / 64}]" $inst
  }
}
set macros [dict create]
foreach entry $fifo {
  if {[regexp {u_(packet|record)\.g_ram\\?\[(\d+)} [lindex $entry 0] -> stream index]} {
    dict set macros "$stream $index" [lindex $entry 1]
  }
}
lassign [fifo_place 0] fifo_x fifo_y fifo_orient
lassign [master_size fakeregfile_64x64] fifo_width fifo_height
dict for {slice registers} $slices {
  if {![dict exists $macros $slice]} {
    utl::error FLW 927 "No FIFO macro for the slice $slice."
  }
  set y [micron [lindex [[dict get $macros $slice] getLocation] 1]]
  hold_in_region "slice_[join $slice _]" $registers [expr {$fifo_x - 1.08 - $::slice_width}] $y \
    [expr {$fifo_x - 1.08}] [expr {$y + $fifo_height}]
}

# Hold each first crossbar level between the read data pins of its two lanes, in the channel east
# of them, so that only the level's output runs on to the slices. Left free, the south level was pushed
# north by the record prefetch and both lanes' data ran up the band.
set pair_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_crossbar\.pair_(?:data\\?\[(\d+)|fatal\\?\[(\d+))} [$inst getName] -> bit pair]} {
    if {$bit ne ""} {
      set pair [expr {$bit / 512}]
    }
    dict lappend pair_registers $pair $inst
  }
}
set lane_master [[ord::get_db] findMaster cib_lane]
set pin_low $lane_height
set pin_high 0.0
foreach mterm [$lane_master getMTerms] {
  if {[string match {rd_data*} [$mterm getName]]} {
    set box [$mterm getBBox]
    set pin_low [expr {min($pin_low, [micron [$box yMin]])}]
    set pin_high [expr {max($pin_high, [micron [$box yMax]])}]
  }
}
dict for {pair registers} $pair_registers {
  set low $die_height
  set high 0.0
  foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lassign [lane_place $lane] x y orient
    if {$orient eq "MX"} {
      set low [expr {min($low, $y + $lane_height - $pin_high)}]
      set high [expr {max($high, $y + $lane_height - $pin_low)}]
    } else {
      set low [expr {min($low, $y + $pin_low)}]
      set high [expr {max($high, $y + $pin_high)}]
    }
  }
  set low [expr {$low - 1.08}]
  set high [expr {$high + 1.08}]
  if {$low < $top && $high > $bottom} {
    if {$pair == 0} {
      set low $top
    } else {
      set high $bottom
    }
  }
  hold_in_region "crossbar_pair_$pair" $registers $lane_right $low [expr {$lane_right + $::lane_gap}] $high
}
