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
utl::info FLW 925 "Placement blockages over [expr {[llength $edges] / 2}] channels beside the lanes."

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

# Keep the arrival-order queue at mid-height beside the read engine, since the lanes'
# start pulses would otherwise spread its rows over the whole column
lassign [engine_region 90.0] left bottom right top
set region [odb::dbRegion_create $block order_queue]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
  [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
set group [odb::dbGroup_create $region order_queue]
set queued {}
foreach inst [$block getInsts] {
  if {[string match u_order_queue.* [$inst getName]]} {
    dict set queued $inst 1
  }
}

# Take in the gates that only the queue's cells drive or load. Synthesis names the gates
# by number alone, and a region keeps out every cell that it does not hold, so the queue's
# own gates would be placed in the FIFO channel with their wires across the west column.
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

set registers [dict size $queued]
set pending {}
dict for {inst one} $queued {
  lappend pending {*}[neighbours $inst]
}
while {[llength $pending] > 0} {
  set next {}
  foreach inst [lsort -unique $pending] {
    set master [$inst getMaster]
    if {[dict exists $queued $inst] || [$master getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    if {[serves_only $inst $queued]} {
      dict set queued $inst 1
      lappend next {*}[neighbours $inst]
    }
  }
  set pending $next
}
dict for {inst one} $queued {
  $group addInst $inst
}
utl::info FLW 924 [format "Region for %d order queue registers and %d of their gates from (%.1f, %.1f) to (%.1f, %.1f)" \
  $registers [expr {[dict size $queued] - $registers}] $left $bottom $right $top]

# Keep a spare area free beside the read engine, just south of the queue region, between the queue's
# output stage and the decision logic, so that the gates of a later ECO in the loop have sites near both
set spare_width 8.0
set spare_height 5.4
set spare_left [expr {($left + $right - $spare_width) / 2}]
set spare_top [expr {$bottom - 1.08}]
set spare [odb::dbBlockage_create $block [expr {round($spare_left * $dbu)}] \
  [expr {round(($spare_top - $spare_height) * $dbu)}] [expr {round(($spare_left + $spare_width) * $dbu)}] \
  [expr {round($spare_top * $dbu)}]]
utl::info FLW 926 [format "Spare area of %.1f x %.1f um from (%.1f, %.1f)" $spare_width $spare_height \
  $spare_left [expr {$spare_top - $spare_height}]]
