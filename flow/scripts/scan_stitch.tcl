# Scan chain stitching

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block
set dbu $::dbu
set db [ord::get_db]

# Return the driving pin of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return the clock port behind a net, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Collect the scan flops of each clock domain. Synchronizer flops stay off the chains.
set excluded $::env(SCAN_EXCLUDE)
set domains [dict create]
set left_out 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr left_out
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    utl::error FLW 941 "Scan flop [$inst getName] has no clock port behind its clock pin."
  }
  dict lappend domains $port [concat [location $inst] [list $inst]]
}
utl::info FLW 942 "Left $left_out synchronizer flops off the chains."

# Split a domain into chains of equal length along its longer side, then order
# each chain in a serpentine across bands of the shorter side
proc plan_chains {flops count band} {
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$height >= $width} {
    set along 1
    set across 0
  } else {
    set along 0
    set across 1
  }
  set sorted [lsort -real -index $along $flops]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $sorted $first $last]
    set start [lindex $members 0 $along]
    set bands [dict create]
    foreach flop $members {
      dict lappend bands [expr {int(([lindex $flop $along] - $start) / $band)}] $flop
    }
    set order {}
    set turn 0
    foreach key [lsort -integer [dict keys $bands]] {
      set row [lsort -real -index $across [dict get $bands $key]]
      if {$turn % 2} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      incr turn
    }
    lappend chains [lmap flop $order {lindex $flop 2}]
  }
  return $chains
}

# Connect the ports to a chain's ends. The output gets a buffer of its own so
# that the port load stays off the last flop's functional net.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 943 "No port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Put a buffer at an input port and return the net that it drives
proc port_buffer {port master_name name} {
  set bterm [$::block findBTerm $port]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $::block ${name}_out]
  [$buffer findITerm A] connect [port_net $port]
  [$buffer findITerm Y] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Remove the tie cells and port buffers left without loads once a chain takes their place
proc drop_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        return
      }
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} {
      return
    }
    set next NULL
    if {[string match BUF* $master]} {
      set next [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Release the scan input ties for rewiring
foreach net [$block getNets] {
  if {[string match scan_tie_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

set output_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# chain port_in port_out clock length, then one flop a line from scan input to scan output"
puts $chain_file "# Each flop drives the next scan input from QN, so the data inverts at every flop."
set stitched 0

foreach {port first count} $::env(SCAN_CHAIN_PORTS) {
  if {![dict exists $domains $port]} {
    utl::error FLW 944 "No scan flops on clock $port."
  }
  set chains [plan_chains [dict get $domains $port] $count $::env(SCAN_BAND)]
  dict unset domains $port
  set index $first
  foreach chain $chains {
    set previous [port_buffer "scan_in\[$index\]" $::env(SCAN_PORT_BUFFER) scan_in_buffer_$index]
    foreach inst $chain {
      set scan_input [$inst findITerm SI]
      set old [$scan_input getNet]
      $scan_input disconnect
      drop_dangling $old
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }

    set output [$block findBTerm "scan_out\[$index\]"]
    set old [$output getNet]
    $output disconnect
    drop_dangling $old
    set output_net [odb::dbNet_create $block "scan_out_$index"]
    $output connect $output_net
    set buffer [odb::dbInst_create $block $output_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
    lassign [location [lindex $chain end]] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED

    puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] $port [llength $chain]"
    foreach inst $chain {
      puts $chain_file "  [$inst getName]"
    }
    utl::info FLW 945 "Chain $index on $port: [llength $chain] flops."
    incr stitched [llength $chain]
    incr index
  }
}
close $chain_file

if {[dict size $domains] > 0} {
  utl::error FLW 946 "Scan flops on clocks without chains: [dict keys $domains]."
}
# Give each scan input that stays tied, on a flop that no chain takes, a tie cell of its own beside
# its flop. A tie of the floorplan's groups of 16 could stand far from the few flops left on it: at
# 0.909 ns one net to the synchronizers' scan inputs had 0.64 ns edges, over the 0.32 ns limit.
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set own_ties 0
foreach net [$block getNets] {
  if {![string match scan_tie_* [$net getName]]} {
    continue
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] == 0} {
    continue
  }
  foreach iterm $loads {
    set flop [$iterm getInst]
    if {$iterm eq [lindex $loads 0]} {
      set tie [$driver getInst]
    } else {
      set tie_net [odb::dbNet_create $block scan_tie_own_$own_ties]
      set tie [odb::dbInst_create $block $tie_master scan_tie_cell_own_$own_ties]
      [$tie findITerm L] connect $tie_net
      $iterm disconnect
      $iterm connect $tie_net
      incr own_ties
    }
    lassign [$flop getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }
}
foreach net [$block getNets] {
  if {[string match scan_tie_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 964 "Scan inputs left tied: each beside its flop, $own_ties new tie cells."
utl::info FLW 947 "Stitched $stitched flops, chain order in $::env(SCAN_CHAIN_FILE)."

# Build the scan enable tree in levels: each level clusters the loads below it
# into square tiles and drives every tile from a buffer at its centre, and a
# root buffer stands at the port. The port buffering skips scan_en because of
# its case analysis, and timing-driven placement leaves it an unbalanced tree.
set enable_net [[$block findBTerm scan_en] getNet]

# Take out the buffers that placement put on the net, so that the tree is built from the loads alone
proc flatten_buffers {root} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set moved {}
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          if {[$load isInputSignal]} {
            lappend moved $load
          }
        }
      }
      odb::dbInst_destroy $inst
      foreach load $moved {
        $load disconnect
        $load connect $root
      }
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
      break
    }
  }
  return $removed
}
set flattened [flatten_buffers $enable_net]

set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend loads [list $x $y $iterm]
  }
}
set load_count [llength $loads]

# Cluster points into square tiles, split a crowded tile into groups of at most
# the fanout along x, and return each group's centre and members
proc tiles {points side fanout} {
  set groups [dict create]
  foreach point $points {
    set key "[expr {int([lindex $point 0] / $side)}],[expr {int([lindex $point 1] / $side)}]"
    dict lappend groups $key $point
  }
  set split [dict create]
  dict for {key members} $groups {
    set members [lsort -real -index 0 $members]
    set parts [expr {([llength $members] + $fanout - 1) / $fanout}]
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * [llength $members] / $parts}]
      set last [expr {($part + 1) * [llength $members] / $parts - 1}]
      dict set split $key,$part [lrange $members $first $last]
    }
  }
  set result {}
  dict for {key members} $split {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set count [llength $members]
    lappend result [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
  }
  return $result
}

set level 0
set summary {}
set tree {}
foreach {master_name side} $::env(SCAN_ENABLE_LEVELS) {
  set master [$db findMaster $master_name]
  set drivers {}
  set index 0
  foreach tile [tiles $loads $side $::env(SCAN_ENABLE_FANOUT)] {
    lassign $tile x y members
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    if {$level == 0} {
      lappend tree [list $buffer $net]
    }
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr index
  }
  lappend summary "$index $master_name"
  set loads $drivers
  incr level
}
set root [port_buffer scan_en $::env(SCAN_ENABLE_ROOT) scan_enable_root]
foreach driver $loads {
  [lindex $driver 2] connect $root
}

# Keep repair from resizing or removing the leaves, and let it buffer the long wires above them
foreach entry $tree {
  [lindex $entry 0] setDoNotTouch 1
  [lindex $entry 1] setDoNotTouch 1
}
utl::info FLW 948 "Scan enable tree for $load_count loads, $flattened placement buffers taken out: [join $summary {, }] from the leaves up."
