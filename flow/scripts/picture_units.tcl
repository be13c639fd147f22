# Top cells by unit

# Synthesis is flat, so only registers, macros and a few instantiated cells keep their unit's prefix.
# Every other cell takes the unit of the registers near it in fan-out and fan-in.
set units {u_order_queue u_read_engine u_crossbar u_egress_fifo u_control}
set levels 8
set decay 0.5

# Mark clock nets, also before the clock tree, when only the clock pins tell them
foreach net [$block getNets] {
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  set clock_net([$net getId]) $clock
}

# Sort cells into lanes, named unit cells, fixed neutral cells, spare cells and the rest
array unset cell_unit
set open {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "cib_lane"} {
    set cell_unit($id) lane
    continue
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> prefix] && $prefix in $units} {
    set cell_unit($id) $prefix
    incr named($prefix)
    continue
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    set cell_unit($id) port
    continue
  }
  if {[string match scan_* $name]} {
    set cell_unit($id) scan
    continue
  }

  # Take a spare cell as in use once an input other than clock and scan has left its tie net
  if {[string match spare_* $name]} {
    set cell_unit($id) spare
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && $net ne "NULL"
          && ![string match spare_*_low [$net getName]]} {
        set cell_unit($id) spare_in_use
      }
    }
    continue
  }

  # Leave cells that drive only clock nets in the clock tree
  set outputs 0
  set clock_outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      incr outputs
      incr clock_outputs $clock_net([$net getId])
    }
  }
  if {$outputs > 0 && $clock_outputs == $outputs} {
    set cell_unit($id) clock
    continue
  }
  lappend open $id
}

# Stop where a unit has lost its names, which would give its cells to the others
foreach unit $units {
  if {![info exists named($unit)]} {
    utl::error FLW 961 "No cell keeps the name of $unit, so the cells cannot be sorted by unit."
  }
}

# Link the open cells to each other and to the named unit cells
foreach id $open {
  set fanout($id) {}
  set fanin($id) {}
  set direct_out($id) {}
  set direct_in($id) {}
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || $clock_net([$net getId])} {
    continue
  }

  # Skip the scan pins, whose chains are stitched by location and not by unit
  set drivers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    set id [[$iterm getInst] getId]
    if {[$iterm isOutputSignal]} {
      lappend drivers $id
    } else {
      lappend sinks $id
    }
  }
  foreach driver $drivers {
    set driver_unit [expr {[info exists cell_unit($driver)] ? $cell_unit($driver) : ""}]
    foreach sink $sinks {
      set sink_unit [expr {[info exists cell_unit($sink)] ? $cell_unit($sink) : ""}]
      if {$driver_unit eq "" && $sink_unit eq ""} {
        lappend fanout($driver) $sink
        lappend fanin($sink) $driver
      } elseif {$driver_unit eq "" && $sink_unit in $units} {
        lappend direct_out($driver) $sink_unit
      } elseif {$sink_unit eq "" && $driver_unit in $units} {
        lappend direct_in($sink) $driver_unit
      }
    }
  }
}

# Share each open cell among the units of its named neighbours
set zero [lrepeat [llength $units] 0.0]
foreach id $open {
  foreach side {out in} {
    upvar 0 direct_$side direct
    set shares $zero
    set count [llength $direct($id)]
    foreach unit $direct($id) {
      set index [lsearch -exact $units $unit]
      lset shares $index [expr {[lindex $shares $index] + 1.0 / $count}]
    }
    set base_${side}($id) $shares
    set score_${side}($id) $shares
  }
}

# Add the mean shares of the open neighbours, at half weight for each level further out
for {set level 1} {$level < $levels} {incr level} {
  foreach side {out in} links {fanout fanin} {
    upvar 0 base_$side base score_$side score $links neighbours
    array unset next
    foreach id $open {
      set shares $base($id)
      set count [llength $neighbours($id)]
      foreach neighbour $neighbours($id) {
        set shares [lmap own $shares far $score($neighbour) {expr {$own + $decay * $far / $count}}]
      }
      set next($id) $shares
    }
    array set score [array get next]
  }
}

# Take the unit of the largest share, fan-out first on a tie
set unlinked 0
foreach id $open {
  set best ""
  set best_share 0.0
  set best_out 0.0
  foreach unit $units out $score_out($id) in $score_in($id) {
    set share [expr {$out + $in}]
    if {$share > $best_share || ($share == $best_share && $out > $best_out)} {
      set best $unit
      set best_share $share
      set best_out $out
    }
  }
  if {$best eq ""} {
    set cell_unit($id) none
    incr unlinked
  } else {
    set cell_unit($id) $best
  }
}
puts "Gave [expr {[llength $open] - $unlinked}] of [llength $open] unnamed cells a unit by their connections"
