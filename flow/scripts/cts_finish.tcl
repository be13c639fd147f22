# Clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return whether a net is reached from the clock port through buffers and inverters alone.
# A branch behind an inferred clock gate, or on another clock, must never feed a macro gate.
proc ungated_from_port {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match {[BI][UN][FV]*} [[$driver getMaster] getName]]} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Return the nets of the built tree one level above the leaves, each with the
# places of the leaf buffers that it drives. Leaf nets drive register clock pins.
proc branch_nets {} {
  set leaf_drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver ne "NULL" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]} {
      dict set leaf_drivers [$driver getName] 1
    }
  }
  set branches {}
  foreach net [[ord::get_db_block] getNets] {
    if {![ungated_from_port $net $::env(MACRO_GATE_CLOCK)]} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [dict exists $leaf_drivers [$inst getName]]} {
        lappend places [$inst getLocation]
      }
    }
    if {[llength $places] > 0} {
      lappend branches [list $net $places]
    }
  }
  return $branches
}

# Hang the macro clock gates on the register tree. From a branch one level above
# the leaves, each gate takes the nearest. From the root, one buffer at the clock
# port feeds them all, since the gate's own delay is about that of the tree.
if {$::env(MACRO_GATE_TAP) eq "root"} {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $::macro_gates {
    lassign [[$block findInst [lindex $entry 0]] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $::macro_gates]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_TAP_CELL)] macro_clock_tap]
  set tap_net [odb::dbNet_create $block macro_clock_tap_out]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect [[$block findBTerm $::env(MACRO_GATE_CLOCK)] getNet]
  [$tap findITerm Y] connect $tap_net
  $tap setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  $tap setPlacementStatus PLACED
  foreach entry $::macro_gates {
    [[$block findInst [lindex $entry 0]] findITerm CLK] connect $tap_net
  }
} else {
  set branches [branch_nets]
  if {[llength $::macro_gates] > 0 && [llength $branches] == 0} {
    utl::error FLW 952 "The clock tree has no branch nets for the macro clock gates."
  }
  foreach entry $::macro_gates {
    set inst [$block findInst [lindex $entry 0]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach branch $branches {
      foreach place [lindex $branch 1] {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [lindex $branch 0]
          set best_distance $distance
        }
      }
    }
    [$inst findITerm CLK] connect $best
  }
}
utl::info FLW 953 "Hung [llength $::macro_gates] macro clock gates on the register tree at its $::env(MACRO_GATE_TAP)."

# Return the mean clock arrival at the slow corner, midway between early and late, over the given clock pins
proc mean_arrival {pins clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 954 "No arrival of $clock at the given pins."
  }
  return [expr {$sum / $count}]
}

# Return the register clock pins of a clock whose instances match the pattern, at most about 400 of them
proc register_clock_pins {clock pattern} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match $pattern [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  set stride [expr {max(1, [llength $pins] / 400)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $stride} {
    lappend sample [lindex $pins $index]
  }
  return $sample
}

# Delay the lite_clk tree at its root until its registers are clocked with the
# clk registers of the register block, which the crossings between them reach, or
# LITE_CLOCK_LAG later. The delay cells shrink more than the clk tree's wires from SS to
# FF, so a tree balanced at SS arrives early at FF, and hold repair then pads the
# register block's request paths, which have the logic, instead of its read data.
if {[info exists ::env(LITE_CLOCK)]} {
  set lag 0.0
  if {[info exists ::env(LITE_CLOCK_LAG)]} {
    set lag $::env(LITE_CLOCK_LAG)
  }
  set neighbours [register_clock_pins clk $::env(LITE_NEIGHBOURS)]
  set lite_pins [register_clock_pins $::env(LITE_CLOCK) *]
  set root [[$block findBTerm $::env(LITE_CLOCK)] getNet]
  set box [[$block findBTerm $::env(LITE_CLOCK)] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu) - 2.0}]]
  set added 0
  for {set step 0} {$step < $::env(CLOCK_DELAY_LIMIT)} {incr step} {
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $neighbours clk] - [mean_arrival $lite_pins $::env(LITE_CLOCK)]}]
    utl::info FLW 955 [format "%s arrives %.1f ps before the clk registers of the register block, with %d delay buffers." \
      $::env(LITE_CLOCK) $gap $added]
    if {$gap < $::env(CLOCK_DELAY_STEP) / 2.0 - $lag} {
      break
    }
    insert_buffer -net [get_nets [$root getName]] -buffer_cell $::env(CLOCK_DELAY_CELL) -location $location \
      -buffer_name lite_clock_delay
    incr added
  }
}

# Delay each lane clock pin until the lane's registers, which its own tree clocks
# one insertion delay behind the pin, are clocked with the top registers, within half
# a delay step. No lag is added here: LITE_CLOCK_LAG is for lite_clk alone.
if {[info exists ::env(BLOCK_LATENCY_FILE)]} {
  set file [open $::env(BLOCK_LATENCY_FILE)]
  set block_latency [string trim [read $file]]
  close $file
  estimate_parasitics -placement
  set top_mean [mean_arrival [register_clock_pins clk *] clk]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BLOCK_MASTER)} {
      continue
    }
    set pin [get_pins "[$inst getName]/clk"]
    set box [[$inst findITerm clk] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 1.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set added 0
    for {set step 0} {$step < $::env(CLOCK_DELAY_LIMIT)} {incr step} {
      set arrival [mean_arrival [list $pin] clk]
      set gap [expr {$top_mean - $arrival - $block_latency}]
      utl::info FLW 956 [format "Lane %s: clock pin at %.1f ps, its registers at %.1f ps, top registers at %.1f ps, %d delay buffers." \
        [$inst getName] $arrival [expr {$arrival + $block_latency}] $top_mean $added]
      if {$gap < $::env(CLOCK_DELAY_STEP) / 2.0} {
        break
      }
      insert_buffer -load_pins $pin -buffer_cell $::env(CLOCK_DELAY_CELL) -location $location -buffer_name lane_clock_delay
      estimate_parasitics -placement
      incr added
    }
  }
}

# Time the built tree, with the port budgets counted from the registers' mean arrival
source [file join [file dirname [info script]] tree_constraints.tcl]

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# Free the hold buffer cells, which the platform bars with the other small drives
unset_dont_use [get_lib_cells */HB*]

# Hold the head record flags at the drive that flow/scripts/top_spares.tcl gave them, now that the tree
# has reached their clock pins. The repair after the tree priced them by their base loads alone and took
# them back to SDFHx1 to SDFHx3, but the ECO's loads come later. The later repairs and the threshold
# voltage recovery leave cells that are not to be touched as they are.
if {[info exists ::env(SPARE_FLAG_MASTER)]} {
  set flag_prefixes {}
  foreach lane {0 1 2 3} {
    foreach record {first second} {
      foreach bit $::env(SPARE_FLAG_BITS) {
        lappend flag_prefixes "u_read_engine.g_lane\\\[$lane\\\].u_prefetch.$record\\\[$bit\\\]\$_"
      }
    }
  }
  set held 0
  foreach inst [$block getInsts] {
    foreach prefix $flag_prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        if {[[$inst getMaster] getName] ne $::env(SPARE_FLAG_MASTER)} {
          utl::error FLW 959 "Head record flag [$inst getName] is a [[$inst getMaster] getName], not a $::env(SPARE_FLAG_MASTER)."
        }
        $inst setDoNotTouch 1
        incr held
      }
    }
  }
  if {$held != [llength $flag_prefixes]} {
    utl::error FLW 981 "Found $held head record flags, not [llength $flag_prefixes]."
  }
  utl::info FLW 982 "Head record flags held at $::env(SPARE_FLAG_MASTER): $held."
}

# Set the level's repair prices (tools/layout_commands.tcl). They are stored in the design, so the
# repairs of the later stages keep them.
set_repair_prices

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
