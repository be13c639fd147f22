# Threshold voltage recovery on a routed design

source [file join [file dirname [info script]] vt_swap.tcl]

# The pins whose slack a move can change: the instance's own, and the outputs that drive its inputs,
# whose other loads see the new input capacitance
proc recovery_pins {sta_inst} {
  set pins {}
  foreach pin [get_pins -of_objects $sta_inst] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    lappend pins $pin
    if {$direction eq "input"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
      }
    }
  }
  return $pins
}

# Whether an instance takes a clock. A register's clock pin loads its clock net, so a move shifts the
# clock of every register on that net, and of the ports timed from one of them: such a move is judged
# by the design's worst slacks.
proc recovery_clocked {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The least setup and hold slack at a list of pins, in ps
proc recovery_slack {pins} {
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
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

# The combinational cells that the outputs of the registers matching the patterns reach before the next register
proc recovery_cone {block patterns} {
  set cone [dict create]
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock] || [dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cone
}

# The cells that may move to a slower threshold voltage: no clock cell, no spare, no fixed cell and none
# of the kept cone
proc recovery_candidates {block from} {
  set found {}
  foreach inst [$block getInsts] {
    if {![vt_standard_cell $inst] || [$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    if {[dict exists $::recovery_kept [$inst getName]]} {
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

# Move each cell one threshold voltage slower, the most leaking first, and keep the move where every
# path through the cell or its drivers keeps setup_margin and hold_margin (or the slack it had, if less).
# Every later move is timed with the earlier ones in place, so each kept move holds for the whole design.
proc recovery_pass {from to setup_margin hold_margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ranked {}
  foreach inst [recovery_candidates $block $from] {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL"} {
      continue
    }
    set pins [recovery_pins $sta_inst]
    lassign [recovery_slack $pins] setup hold
    if {$setup < $setup_margin} {
      continue
    }
    set leakage [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 2]
    lappend ranked [list $leakage $inst $pins $hold [recovery_clocked $inst]]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  set kept 0
  set undone 0
  foreach entry $ranked {
    lassign $entry leakage inst pins hold_before clocked
    set old [$inst getMaster]
    lassign [vt_flavor [$old getName]] stem
    set twin [$db findMaster "$stem$to"]
    if {$twin eq "NULL"} {
      continue
    }
    if {$clocked} {
      set design_setup [expr {[sta::worst_slack_cmd max] / 1e-12}]
      set design_hold [expr {[sta::worst_slack_cmd min] / 1e-12}]
    }
    $inst swapMaster $twin
    lassign [recovery_slack $pins] setup hold
    set undo [expr {$setup < $setup_margin || $hold < min($hold_margin, $hold_before)}]
    if {!$undo} {
      set undo [expr {[sta::max_slew_violation_count] > $slews || [sta::max_capacitance_violation_count] > $loads}]
    }
    if {$clocked && !$undo} {
      set undo [expr {[sta::worst_slack_cmd max] / 1e-12 < min($setup_margin, $design_setup) ||
        [sta::worst_slack_cmd min] / 1e-12 < min($hold_margin, $design_hold)}]
    }
    if {$undo} {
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

proc power_recovery {setup_margin hold_margin keep report} {
  set block [ord::get_db_block]
  set ::recovery_kept [recovery_cone $block $keep]
  lassign [vt_counts $block] cells slvt_before
  set leakage_before [recovery_leakage $block]
  set setup_before [sta::worst_slack_cmd max]
  set hold_before [sta::worst_slack_cmd min]

  # Hold slews under a tighter limit than the libraries' while moving cells, for the spread between the
  # router's extraction and sign-off's
  if {[info exists ::env(RECOVERY_SLEW_LIMIT)]} {
    set_max_transition $::env(RECOVERY_SLEW_LIMIT) [current_design]
  }
  set limits_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set moved {}
  foreach {from to} {SL L L R} {
    lappend moved "$from>$to" [recovery_pass $from $to $setup_margin $hold_margin]
  }
  lassign [vt_counts $block] cells slvt_after
  set setup_after [sta::worst_slack_cmd max]
  set hold_after [sta::worst_slack_cmd min]
  set limits_after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set leakage_after [recovery_leakage $block]
  set out [open $report w]
  puts $out "Threshold voltage recovery: setup margin $setup_margin ps, hold margin $hold_margin ps"
  puts $out [format "%-24s %12s %12s" "" before after]
  puts $out [format "%-24s %12d %12d" "SLVT cells" $slvt_before $slvt_after]
  puts $out [format "%-24s %12d %12d" "cells" $cells $cells]
  puts $out [format "%-24s %12d %12d" "cells kept in cones" [dict size $::recovery_kept] [dict size $::recovery_kept]]
  puts $out [format "%-24s %12.3f %12.3f" "cell leakage at SS (uW)" [expr {$leakage_before * 1e6}] [expr {$leakage_after * 1e6}]]
  puts $out [format "%-24s %12.1f %12.1f" "worst setup (ps)" [expr {$setup_before / 1e-12}] [expr {$setup_after / 1e-12}]]
  puts $out [format "%-24s %12.1f %12.1f" "worst hold (ps)" [expr {$hold_before / 1e-12}] [expr {$hold_after / 1e-12}]]
  puts $out [format "%-24s %12d %12d" "slew violations" [lindex $limits_before 0] [lindex $limits_after 0]]
  puts $out [format "%-24s %12d %12d" "load violations" [lindex $limits_before 1] [lindex $limits_after 1]]
  foreach {step count} $moved {
    puts $out [format "%-24s %12d" "moved $step" $count]
  }
  close $out
}
