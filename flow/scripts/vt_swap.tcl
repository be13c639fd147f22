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

# The registers on port paths: registers that a data input reaches, or that reach a data output, scan
# ports aside, as a dict of name and instance. Sign-off holds them within 5% of the period of the mean arrival.
proc vt_port_registers {block} {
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
  return $registers
}

# The cells that drive a register's clock pin, from the leaf buffer or gate up to the clock port
proc vt_clock_path {odb_inst} {
  set path {}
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
    if {$driver eq "NULL"} {
      break
    }
    lappend path $driver
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
  }
  return $path
}

# The clock cells between the clock ports and the registers on port paths
proc vt_port_clock_cells {block} {
  set registers [vt_port_registers $block]
  set cells [dict create]
  dict for {name odb_inst} $registers {
    foreach driver [vt_clock_path $odb_inst] {
      if {[dict exists $cells [$driver getName]]} {
        break
      }
      dict set cells [$driver getName] 1
    }
  }
  utl::info FLW 985 "Clock cells kept for [dict size $registers] registers on port paths: [dict size $cells]."
  return $cells
}

# Offsets of the registers on port paths from their clock's mean arrival, in ps, as sign-off measures
# them: the mean over every register of the clock (macros and clock gates aside), midway between early
# and late, at each corner of the session. Returns {register {clock corner offset}} for the offset of
# largest size, and a summary of the largest early and late offsets.
proc vt_port_offsets {registers} {
  set offsets [dict create]
  set early 0.0
  set late 0.0
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    set clock_name [get_name $clock]
    dict for {corner pins} [::clock_arrival::sinks $clock_name] {
      set mean [::clock_arrival::mean $pins]
      dict for {pin latency} $pins {
        set name [get_full_name [$pin instance]]
        if {![dict exists $registers $name]} {
          continue
        }
        set off [expr {$latency - $mean}]
        set early [expr {min($early, $off)}]
        set late [expr {max($late, $off)}]
        if {![dict exists $offsets $name] || abs($off) > abs([lindex [dict get $offsets $name] 2])} {
          dict set offsets $name [list $clock_name $corner $off]
        }
      }
    }
  }
  return [list $offsets $early $late]
}

# The setup slack at a clock gate's enable, in ps
proc vt_gate_enable_slack {inst} {
  set pin [get_pins -quiet "[$inst getName]/ENA"]
  if {$pin eq ""} {
    return 1e9
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || ![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

# Undo threshold swaps of clock cells that clock a register on a port path more than bar ps before its
# clock's mean arrival. Each round takes every such register, walks its clock path from the leaf up and
# moves the first cell that is faster than it was before vt_swap one threshold voltage back (SLVT to
# LVT, LVT to RVT), until no register is that early. A swap that moves registers late is left: undoing
# it would move them later still. With rounds 0 it only reports.
#
# A clock gate's threshold voltage also sets the setup time of its own enable. A gate is moved back only
# where its enable keeps gate_slack ps of setup, or loses none; otherwise the walk goes on to the cell
# above it (flow/cib/route.mk records the settings tried). On commit a749843 the guard moved clockgate$_302 back to RVT, whose 65.5 ps of setup at SS
# left its enable from m_axis_pkt_tready 1.1 ps short in flat timing. Two other choices were tried and
# left: moving buffers only took the buffers above the discard and hold registers and left the discard
# reserve 20.6 ps short in the flow's timing; choosing, at each register, the cell whose move cost the
# least worst slack moved cells above the register block, and the ECO's read of CONTROL bit 8 then
# missed hold at FF by 20.5 ps and, once padded, setup by 253.5 ps.
proc vt_port_skew_guard {bar rounds {gate_slack 10}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set registers [vt_port_registers $block]
  set undone 0
  set gates_left 0
  set order {SL 0 L 1 R 2}
  for {set round 0} {1} {incr round} {
    lassign [vt_port_offsets $registers] offsets early late
    set over [dict filter $offsets script {name entry} {expr {abs([lindex $entry 2]) > $bar}}]
    utl::info FLW 986 [format "Port skew round %d: %d registers on port paths, largest offsets %.1f and +%.1f ps from the mean, %d beyond %s ps; worst setup slack %.1f ps." \
      $round [dict size $registers] $early $late [dict size $over] $bar [expr {[sta::worst_slack_cmd max] / 1e-12}]]
    if {$round >= $rounds || [dict size $over] == 0} {
      break
    }
    set moved [dict create]
    dict for {name entry} $over {
      if {[lindex $entry 2] > 0} {
        continue
      }
      foreach driver [vt_clock_path [dict get $registers $name]] {
        set driver_name [$driver getName]
        if {[dict exists $moved $driver_name]} {
          break
        }
        if {![dict exists $::vt_swap_from $driver_name]} {
          continue
        }
        set from [$driver getMaster]
        lassign [vt_flavor [$from getName]] stem now
        set was [lindex [vt_flavor [dict get $::vt_swap_from $driver_name]] 1]
        if {[dict get $order $now] >= [dict get $order $was]} {
          continue
        }
        set gate [string match ICG* [$from getName]]
        if {$gate} {
          set before [vt_gate_enable_slack $driver]
        }
        $driver swapMaster [$db findMaster "$stem[dict get {SL L L R} $now]"]
        if {$gate} {
          set after [vt_gate_enable_slack $driver]
          if {$after < $gate_slack && $after < $before - 0.5} {
            $driver swapMaster $from
            incr gates_left
            continue
          }
        }
        dict set moved $driver_name 1
        incr undone
        break
      }
    }
    if {[dict size $moved] == 0} {
      utl::warn FLW 987 "Port skew: no swapped clock cell is left to undo on the early registers' clock paths."
      break
    }
  }
  utl::info FLW 988 [format "Port skew guard: %d clock cell swaps undone, %d clock gate moves left for their enables; worst setup slack %.1f ps." \
    $undone $gates_left [expr {[sta::worst_slack_cmd max] / 1e-12}]]
  return $undone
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
  if {![info exists ::vt_swap_from]} {
    set ::vt_swap_from [dict create]
  }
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
        if {![dict exists $::vt_swap_from $name]} {
          dict set ::vt_swap_from $name [[$inst getMaster] getName]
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
