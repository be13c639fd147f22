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

# The clock cells between the clock ports and the registers on port paths: registers that a data input
# reaches, or that reach a data output, scan ports aside. Sign-off holds those registers within 5% of the
# period of the mean arrival, so the cells that clock them keep the threshold voltage of the balanced tree.
proc vt_port_clock_cells {block} {
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  set data_outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend data_outputs $port
    }
  }
  set registers [dict create]
  foreach inst [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
                  [get_fanin -to $data_outputs -startpoints_only -only_cells]] {
    set odb_inst [$block findInst [get_full_name $inst]]
    if {$odb_inst ne "NULL" && [[$odb_inst getMaster] getType] eq "CORE" && [$odb_inst findITerm CLK] ne "NULL"} {
      dict set registers [get_full_name $inst] $odb_inst
    }
  }
  set cells [dict create]
  dict for {name odb_inst} $registers {
    set iterm [$odb_inst findITerm CLK]
    for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        break
      }
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "NULL" || [dict exists $cells [$driver getName]]} {
        break
      }
      dict set cells [$driver getName] 1
      set iterm [$driver findITerm A]
      if {$iterm eq "NULL"} {
        set iterm [$driver findITerm CLK]
      }
    }
  }
  utl::info FLW 985 "Clock cells kept for [dict size $registers] registers on port paths: [dict size $cells]."
  return $cells
}

# keep_clock: 0 swaps every cell, 1 keeps every clock cell, ports keeps the clock cells of the registers
# on port paths (vt_port_clock_cells)
proc vt_swap {margin rounds slvt_share most hold_guard {keep_clock 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign [vt_counts $block] cells slvt
  set slvt_limit [expr {int($slvt_share * $cells)}]
  set swapped [dict create R 0 L 0]
  set guarded 0
  set worst_before [sta::worst_slack_cmd max]
  set port_clock [dict create]
  if {$keep_clock eq "ports"} {
    set port_clock [vt_port_clock_cells $block]
  }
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
        if {$keep_clock eq "ports" ? [dict exists $port_clock $name] : ($keep_clock && [vt_clock_cell $inst])} {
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
