# Threshold voltage swaps on a routed design

proc vt_flavor {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> stem flavor]} {
    return [list $stem $flavor]
  }
  return {}
}

proc vt_standard_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc vt_counts {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    if {![vt_standard_cell $inst]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# The least hold slack at the pins of an instance, in ps
proc vt_hold_slack {sta_inst} {
  set least 1e9
  foreach pin [get_pins -of_objects $sta_inst] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && [string is double -strict $slack] && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# Whether an instance belongs to the clock network: a clock gate, or a cell that drives a clock net
proc vt_clock_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc vt_swap {margin rounds slvt_share most hold_guard {keep_clock 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign [vt_counts $block] cells slvt
  set slvt_limit [expr {int($slvt_share * $cells)}]
  set swapped [dict create R 0 L 0]
  set guarded 0
  set worst_before [sta::worst_slack_cmd max]
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count $most \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      break
    }
    set seen [dict create]
    set changed 0
    foreach path_end $paths {
      foreach pin [[$path_end path] pins] {
        set sta_inst [$pin instance]
        if {$sta_inst eq "" || $sta_inst eq "NULL"} {
          continue
        }
        set name [get_full_name $sta_inst]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![vt_standard_cell $inst] || [$inst isDoNotTouch]} {
          continue
        }
        if {$keep_clock && [vt_clock_cell $inst]} {
          continue
        }
        set flavor [vt_flavor [[$inst getMaster] getName]]
        if {$flavor eq ""} {
          continue
        }
        lassign $flavor stem from
        set to [dict get {R L L SL SL {}} $from]
        if {$to eq ""} {
          continue
        }
        if {$to eq "SL" && $slvt >= $slvt_limit} {
          continue
        }
        set twin [$db findMaster "$stem$to"]
        if {$twin eq "NULL"} {
          continue
        }
        if {[vt_hold_slack $sta_inst] < $hold_guard} {
          incr guarded
          continue
        }
        $inst swapMaster $twin
        dict incr swapped $from
        incr changed
        if {$to eq "SL"} {
          incr slvt
        }
      }
    }
    utl::info FLW 961 [format "Threshold swap round %d: %d endpoints under %s ps, %d cells swapped, worst slack %.1f ps." \
      $round [llength $paths] $margin $changed [expr {[sta::worst_slack_cmd max] / 1e-12}]]
    if {$changed == 0} {
      break
    }
  }
  utl::info FLW 962 [format "Threshold swaps: %d RVT to LVT, %d LVT to SLVT, %d left for hold; SLVT %d of %d cells (at most %d); worst slack %.1f ps, before %.1f ps." \
    [dict get $swapped R] [dict get $swapped L] $guarded $slvt $cells $slvt_limit \
    [expr {[sta::worst_slack_cmd max] / 1e-12}] [expr {$worst_before / 1e-12}]]
}
