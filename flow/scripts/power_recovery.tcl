# Threshold voltage recovery on a routed design

source [file join [file dirname [info script]] vt_swap.tcl]

# The least setup and hold slack at the pins of an instance, in ps
proc recovery_slack {sta_inst} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $hold} {
      set hold $slack
    }
  }
  return [list $setup $hold]
}

# The cells that may move to a slower threshold voltage: no clock cell, no spare and no fixed cell
proc recovery_candidates {block from} {
  set found {}
  foreach inst [$block getInsts] {
    if {![vt_standard_cell $inst] || [$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    if {[vt_clock_cell $inst]} {
      continue
    }
    set flavor [vt_flavor [[$inst getMaster] getName]]
    if {$flavor eq "" || [lindex $flavor 1] ne $from} {
      continue
    }
    lappend found $inst
  }
  return $found
}

proc recovery_leakage {block} {
  set total 0.0
  foreach inst [$block getInsts] {
    if {[vt_standard_cell $inst]} {
      set sta_inst [sta::find_instance [$inst getName]]
      if {$sta_inst ne "NULL"} {
        set total [expr {$total + [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 2]}]
      }
    }
  }
  return $total
}

# Move each cell one threshold voltage slower, most setup slack first, and keep the move where every
# path through the cell keeps setup_margin and hold_margin (or the slack it had, if less). Every
# later move is timed with the earlier ones in place, so each kept move holds for the whole design.
proc recovery_pass {from to setup_margin hold_margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ranked {}
  foreach inst [recovery_candidates $block $from] {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL"} {
      continue
    }
    lassign [recovery_slack $sta_inst] setup hold
    if {$setup < $setup_margin} {
      continue
    }
    lappend ranked [list $setup $inst $sta_inst $hold]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set kept 0
  set undone 0
  foreach entry $ranked {
    lassign $entry setup_before inst sta_inst hold_before
    set old [$inst getMaster]
    lassign [vt_flavor [$old getName]] stem
    set twin [$db findMaster "$stem$to"]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    lassign [recovery_slack $sta_inst] setup hold
    if {$setup < $setup_margin || $hold < min($hold_margin, $hold_before)} {
      $inst swapMaster $old
      incr undone
    } else {
      incr kept
    }
  }
  utl::info FLW 970 [format "Threshold recovery %s to %s: %d of %d cells moved, %d undone; worst setup %.1f ps, worst hold %.1f ps." \
    $from $to $kept [llength $ranked] $undone [expr {[sta::worst_slack_cmd max] / 1e-12}] \
    [expr {[sta::worst_slack_cmd min] / 1e-12}]]
  return $kept
}

proc power_recovery {setup_margin hold_margin report} {
  set block [ord::get_db_block]
  lassign [vt_counts $block] cells slvt_before
  set leakage_before [recovery_leakage $block]
  set setup_before [sta::worst_slack_cmd max]
  set hold_before [sta::worst_slack_cmd min]
  set moved {}
  foreach {from to} {SL L L R} {
    lappend moved "$from>$to" [recovery_pass $from $to $setup_margin $hold_margin]
  }
  lassign [vt_counts $block] cells slvt_after
  set leakage_after [recovery_leakage $block]
  set out [open $report w]
  puts $out "Threshold voltage recovery: setup margin $setup_margin ps, hold margin $hold_margin ps"
  puts $out [format "%-24s %12s %12s" "" before after]
  puts $out [format "%-24s %12d %12d" "SLVT cells" $slvt_before $slvt_after]
  puts $out [format "%-24s %12d %12d" "cells" $cells $cells]
  puts $out [format "%-24s %12.3f %12.3f" "cell leakage at SS (uW)" [expr {$leakage_before * 1e6}] [expr {$leakage_after * 1e6}]]
  puts $out [format "%-24s %12.1f %12.1f" "worst setup (ps)" [expr {$setup_before / 1e-12}] [expr {[sta::worst_slack_cmd max] / 1e-12}]]
  puts $out [format "%-24s %12.1f %12.1f" "worst hold (ps)" [expr {$hold_before / 1e-12}] [expr {[sta::worst_slack_cmd min] / 1e-12}]]
  foreach {step count} $moved {
    puts $out [format "%-24s %12d" "moved $step" $count]
  }
  close $out
}
