# Discard ECO on the routed top

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(ECO_THREADS)

# Record the start: every instance with its master, place and status
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "Start database: [dict size $start] instances"

# Find a register by its source name, whatever suffix synthesis gave it
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [$inst getName] $inst
  }
}

proc register {name} {
  set key [string map {[ \\[ ] \\]} $name]
  set found {}
  foreach candidate [dict keys $::registers] {
    if {$candidate eq $key || [string first "$key\$_" $candidate] == 0} {
      lappend found $candidate
    }
  }
  if {[llength $found] != 1} {
    utl::error ECO 1 "Register $name matches [llength $found] instances."
  }
  return [dict get $::registers [lindex $found 0]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 2 "[$inst getName]/$pin has no net."
  }
  return $net
}

proc output_net {name} {
  return [pin_net [register $name] QN]
}

# Move a pin to a net. The tree and scan builders mark some nets untouchable, so lift the mark
# for the edit and set it again.
set rerouted [dict create]
proc join_net {iterm net} {
  set old [$iterm getNet]
  dict set ::rerouted [$net getName] $net
  if {$old ne "NULL"} {
    dict set ::rerouted [$old getName] $old
    set untouchable [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $untouchable
  }
  set untouchable [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $untouchable
}

# Add a gate: master, name, then pin and net pairs, the output last. Returns the output net.
set added {}
set engine_cells {}
set side register
proc gate {master name args} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    utl::error ECO 4 "No master $master."
  }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::added $inst
  if {$::side eq "engine"} {
    lappend ::engine_cells $inst
  }
  set pairs [lrange $args 0 end-2]
  lassign [lrange $args end-1 end] output_pin output_name
  foreach {pin net} $pairs {
    join_net [$inst findITerm $pin] $net
  }
  # A net and a cell may not share a name in a Verilog netlist
  if {$output_name eq $name} {
    set output_name ${name}_y
  }
  set net [odb::dbNet_create $::block $output_name]
  [$inst findITerm $output_pin] connect $net
  dict set ::rerouted $output_name $net
  return $net
}

# Scan chains from the chain list: the flop that follows each flop
set chain_next [dict create]
set chain_file [open $::env(ECO_CHAINS_IN)]
set previous ""
foreach line [split [read $chain_file] \n] {
  set name [string trim $line]
  if {[string match "chain *" $line] || [string match "#*" $line] || $name eq ""} {
    set previous ""
    continue
  }
  if {$previous ne ""} {
    dict set chain_next $previous $name
  }
  set previous $name
}
close $chain_file

# Feed the scan input of the flop that follows a flop in its chain from a net. The old scan path into it keeps
# its buffers, which hold repair put there for the skew between the two flops' clocks: its first buffer that
# the flop's output drives alone, or the scan input itself, moves to the net.
proc feed_next_scan_input {flop net} {
  set name [$flop getName]
  if {![dict exists $::chain_next $name]} {
    utl::error ECO 12 "$name is the last flop of its chain or in none."
  }
  set next [$::block findInst [dict get $::chain_next $name]]
  set head [$next findITerm SI]
  while {1} {
    set path_net [$head getNet]
    if {$path_net eq "NULL" || [llength [$path_net getITerms]] != 2} {
      break
    }
    set driver ""
    foreach iterm [$path_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [$driver getInst] eq $flop || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set head [[$driver getInst] findITerm A]
  }
  if {[$head getInst] ne $next} {
    lappend ::scan_buffers_kept [[$head getInst] getName]
  }
  join_net $head $net
}
set scan_buffers_kept {}

# Put a new gate in front of an existing net: its old driver moves to a new net, which the gate reads.
# The net keeps its loads and wires, so only the short stretch at the driver is routed again.
proc insert_driver {net new_name} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set moved [odb::dbNet_create $::block $new_name]
      join_net $iterm $moved
      return $moved
    }
  }
  utl::error ECO 11 "Net [$net getName] has no driver."
}

proc drive {inst pin net} {
  set old [[$inst findITerm $pin] getNet]
  join_net [$inst findITerm $pin] $net
  if {$old ne "NULL" && [llength [$old getITerms]] == 0} {
    dict unset ::rerouted [$old getName]
    odb::dbNet_destroy $old
  }
}

# Time the design in functional mode at the slow corner, so that routing goes by slack, and at the fast
# corner, where hold binds, so that the threshold swaps and the hold repair see it
define_corners slow fast
foreach lib $::env(ECO_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The base stores its own repair prices in the design (flow/cib/cts.mk). The ECO counts every added cell
# against its 300, so its repair goes back to the default price of area and works by the worst end.
set_opt_config -area_per_period 1.2 -close_reachable 0

# Open a session of edits that the router follows, on the routed layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
source $::env(ECO_ROUTE_TCL)
eco_route_open

# Register sources of the new logic
set valid_n [output_net u_control.u_axil_slave.request_valid]
set phase_n [output_net u_control.u_axil_slave.lite_phase]
set seen_n [output_net u_control.u_registers.phase_seen]
set write_n [output_net u_control.u_axil_slave.request_write]
set strobe_n [output_net {u_control.u_axil_slave.request_strobe[1]}]
set data_n [output_net {u_control.u_axil_slave.request_data[8]}]
set reset_n [output_net u_control.u_reset.core_rst]
foreach index {0 1 2 3 4 5} {
  set word_n($index) [output_net "u_control.u_axil_slave.request_word\[$index\]"]
}
set read_back [register {u_control.u_registers.read_data[8]}]

# Add the CONTROL bit 8 register beside the read data register, on its clock leaf and scan enable.
# Its output is QN, like every scan flop of the kit.
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set enable [odb::dbInst_create $block $flop_master u_control.u_registers.discard_enable]
lappend added $enable
join_net [$enable findITerm CLK] [pin_net $read_back CLK]
join_net [$enable findITerm SE] [pin_net $read_back SE]
set enable_n [odb::dbNet_create $block eco_discard_enable_n]
[$enable findITerm QN] connect $enable_n
dict set rerouted [$enable_n getName] $enable_n

# Decode a CONTROL write and read from the request registers
set phase_same [gate XNOR2x1_ASAP7_75t_R eco_phase A $phase_n B $seen_n Y eco_phase_same]
set take [gate NOR2x1_ASAP7_75t_R eco_take A $valid_n B $phase_same Y eco_take]
set write [gate INVx1_ASAP7_75t_R eco_write_inv A $write_n Y eco_write]
set strobe [gate INVx1_ASAP7_75t_R eco_strobe_inv A $strobe_n Y eco_strobe]
set word_one [gate INVx1_ASAP7_75t_R eco_word_inv A $word_n(1) Y eco_word_one]
set word_low [gate AND3x1_ASAP7_75t_R eco_word_low A $word_n(0) B $word_one C $word_n(2) Y eco_word_low]
set word_high [gate AND3x1_ASAP7_75t_R eco_word_high A $word_n(3) B $word_n(4) C $word_n(5) Y eco_word_high]
set control [gate AND2x2_ASAP7_75t_R eco_control A $word_low B $word_high Y eco_control]
set control_write [gate AND4x1_ASAP7_75t_R eco_control_write A $take B $write C $control D $strobe Y eco_control_write]

# Load bit 8 on a CONTROL write with strobe 1, and clear it in reset
set keep [gate INVx1_ASAP7_75t_R eco_keep_inv A $control_write Y eco_keep]
set next_n [gate AO22x1_ASAP7_75t_R eco_next_select A1 $control_write A2 $data_n B1 $keep B2 $enable_n Y eco_next_n]
set reset [gate INVx1_ASAP7_75t_R eco_reset_inv A $reset_n Y eco_reset]
set next [gate NOR2x1_ASAP7_75t_R eco_next A $reset B $next_n Y eco_next]
join_net [$enable findITerm D] $next
set enable_q [gate INVx2_ASAP7_75t_R eco_enable_inv A $enable_n Y eco_discard_enable]

# Read bit 8 back: the base reads 0 there in CONTROL, so an OR into the read data register's input adds it
set read_control [gate AND4x1_ASAP7_75t_R eco_read_control A $take B $write_n C $control D $enable_q Y eco_read_control]
set read_input_net [pin_net $read_back D]
set read_old [insert_driver $read_input_net eco_read_data_8_base]
gate OR2x2_ASAP7_75t_R eco_read_bit A $read_old B $read_control Y eco_read_data_8
drive [lindex $added end] Y $read_input_net

# Find the gate in front of a register and its input held by a tie cell
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error ECO 7 "Net [$net getName] has no driver."
}

proc tied_input {register} {
  set gate [driver [pin_net $register D]]
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match TIELO* [[[driver $net] getMaster] getName]]} {
      return [list $gate $iterm [driver $net]]
    }
  }
  utl::error ECO 8 "No tie cell in front of [$register getName]."
}

# Load the read engine's copy from the new bit in place of its tie cell. The copy's reset gate stays.
set copy [register u_read_engine.discard_set]
lassign [tied_input $copy] copy_gate copy_input discard_tie
join_net $copy_input $enable_q

# Decode the head and next ports beside the queue's output stage, so that its registers see only short
# new loads: is(P,L) is high when port P is lane L. The packet behind the head is lane L either as the
# head's second record (behind_second) or as the next port's first (behind_first).
set side port
foreach {port stage} {head 0 next 1} {
  set bit_n(0) [output_net "u_order_queue.stage_port\[$stage\]\[0\]"]
  set bit_n(1) [output_net "u_order_queue.stage_port\[$stage\]\[1\]"]
  set bit(0) [gate INVx2_ASAP7_75t_R eco_${port}_port_inv_0 A $bit_n(0) Y eco_${port}_port_0]
  set bit(1) [gate INVx2_ASAP7_75t_R eco_${port}_port_inv_1 A $bit_n(1) Y eco_${port}_port_1]
  foreach lane {0 1 2 3} {
    set high [expr {$lane & 2 ? $bit(1) : $bit_n(1)}]
    set low [expr {$lane & 1 ? $bit(0) : $bit_n(0)}]
    set is($port,$lane) [gate AND2x4_ASAP7_75t_R eco_${port}_is_$lane A $high B $low Y eco_${port}_is_$lane]
    set high_of($port,$lane) $high
    set low_of($port,$lane) $low
  }
}
foreach lane {0 1 2 3} {
  set behind_second($lane) [gate AND2x4_ASAP7_75t_R eco_behind_second_$lane A $is(head,$lane) B $is(next,$lane) \
    Y eco_behind_second_$lane]
  set not_head [gate NAND2x1_ASAP7_75t_R eco_not_head_$lane A $high_of(head,$lane) B $low_of(head,$lane) \
    Y eco_not_head_$lane]
  set behind_first($lane) [gate AND3x2_ASAP7_75t_R eco_behind_first_$lane A $high_of(next,$lane) \
    B $low_of(next,$lane) C $not_head Y eco_behind_first_$lane]
}

# Test each head record's flags beside its registers, which hold QN: flagged is error or truncated
set side flags
set error_bit $::env(ECO_ERROR_BIT)
set truncated_bit $::env(ECO_TRUNCATED_BIT)
foreach lane {0 1 2 3} {
  foreach head {first second} {
    set prefix "u_read_engine.g_lane\[$lane\].u_prefetch.$head"
    set flagged($head,$lane) [gate NAND2x2_ASAP7_75t_R eco_${head}_flagged_$lane \
      A [output_net "$prefix\[$error_bit\]"] B [output_net "$prefix\[$truncated_bit\]"] Y eco_${head}_flagged_$lane]
  }
}

# In the spare area: a lane passes when it is not selected or its record is not flagged, and a test is
# flagged when any lane fails to pass
set side engine
proc any_flagged {name passes} {
  lassign $passes pass_0 pass_1 pass_2 pass_3
  set low [gate NAND2x1_ASAP7_75t_R ${name}_low A $pass_0 B $pass_1 Y ${name}_low]
  set high [gate NAND2x1_ASAP7_75t_R ${name}_high A $pass_2 B $pass_3 Y ${name}_high]
  return [gate OR2x2_ASAP7_75t_R ${name} A $low B $high Y ${name}]
}
set head_passes {}
set behind_passes {}
foreach lane {0 1 2 3} {
  lappend head_passes [gate NAND2x1_ASAP7_75t_R eco_head_pass_$lane A $is(head,$lane) B $flagged(first,$lane) \
    Y eco_head_pass_$lane]
  lappend behind_passes [gate AOI22x1_ASAP7_75t_R eco_behind_pass_$lane A1 $behind_second($lane) \
    A2 $flagged(second,$lane) B1 $behind_first($lane) B2 $flagged(first,$lane) Y eco_behind_pass_$lane]
}
set head_flagged [any_flagged eco_head_flagged $head_passes]
set behind_flagged [any_flagged eco_behind_flagged $behind_passes]

# Drop a flagged head while the copy is set. The loop reads discard and hold inverted, as it read the
# registers' QN, so each is one NAND of the copy and the flags.
set discard_n [pin_net $copy QN]
set copy_n [insert_driver $discard_n eco_discard_set_n]
feed_next_scan_input $copy $copy_n
set copy_q [gate INVx2_ASAP7_75t_R eco_discard_set_inv A $copy_n Y eco_discard_set]
gate NAND2x2_ASAP7_75t_R eco_discard A $copy_q B $head_flagged Y eco_discard_n
drive [lindex $added end] Y $discard_n

# Hold the packet behind a dropped one when it is flagged too
set hold_register [register u_read_engine.hold_set]
set hold_n [pin_net $hold_register QN]
set hold_scan_in [pin_net $hold_register SI]
insert_driver $hold_n eco_hold_set_n
gate NAND3x2_ASAP7_75t_R eco_hold A $copy_q B $head_flagged C $behind_flagged Y eco_hold_n
drive [lindex $added end] Y $hold_n

# Take the hold register out of its scan chain and remove it with its reset gate and both tie cells
set removed {}
feed_next_scan_input $hold_register $hold_scan_in
lassign [tied_input $hold_register] hold_gate hold_input hold_tie
set hold_name [$hold_register getName]
puts "Hold register $hold_name, its gate [$hold_gate getName], its tie cell [$hold_tie getName] with [llength [[pin_net $hold_tie L] getITerms]] pins on its net"
set remove [list $hold_register $hold_gate]
foreach tie [list $hold_tie $discard_tie] {
  set loads 0
  foreach iterm [[pin_net $tie L] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $remove} {
      incr loads
    }
  }
  if {$loads == 0} {
    lappend remove $tie
  }
}
foreach inst [lsort -unique $remove] {
  lappend removed [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [list $net [$net isDoNotTouch]]
      $net setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
  foreach entry $nets {
    lassign $entry net untouchable
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset rerouted [$net getName]
      odb::dbNet_destroy $net
    } else {
      dict set rerouted [$net getName] $net
      $net setDoNotTouch $untouchable
    }
  }
}
puts "Removed [llength $removed] cells: $removed. Scan paths that keep their buffers, from: $scan_buffers_kept"

# Put the new flop into the read data register's scan chain, right after it
set read_output [pin_net $read_back QN]
feed_next_scan_input $read_back $enable_n
join_net [$enable findITerm SI] $read_output

# Rewrite the chain list: the hold register leaves its chain and the new flop follows the read data register
set chains_in [open $::env(ECO_CHAINS_IN)]
set chains_out [open $::env(ECO_CHAINS_OUT) w]
set hold_line $hold_name
set read_line [$read_back getName]
set chain_lines {}
set lengths [dict create]
foreach line [split [string trimright [read $chains_in] \n] \n] {
  set name [string trim $line]
  if {[string match "chain *" $line]} {
    set chain [lindex $line 1]
    lappend chain_lines $line
    dict set lengths $chain 0
  } elseif {[string match "#*" $line]} {
    lappend chain_lines $line
  } elseif {$name eq $hold_line} {
    continue
  } else {
    lappend chain_lines $line
    dict incr lengths $chain
    if {$name eq $read_line} {
      lappend chain_lines "  [$enable getName]"
      dict incr lengths $chain
    }
  }
}
close $chains_in
foreach line $chain_lines {
  if {[string match "chain *" $line]} {
    set line [lreplace $line end end [dict get $lengths [lindex $line 1]]]
  }
  puts $chains_out $line
}
close $chains_out

# Place each new cell at the mean of the pins that it connects to, in rounds, so that gates fed only
# by new gates follow them. The read engine's gates go into the spare area.
proc spare_area {} {
  foreach blockage [$::block getBlockages] {
    if {![$blockage isSoft]} {
      return $blockage
    }
  }
  utl::error ECO 5 "No spare area, a hard placement blockage, in the start database."
}
set spare [spare_area]
set spare_box [$spare getBBox]
puts [format "Spare area (%.2f, %.2f) to (%.2f, %.2f)" [expr {[$spare_box xMin] / double($dbu)}] \
  [expr {[$spare_box yMin] / double($dbu)}] [expr {[$spare_box xMax] / double($dbu)}] [expr {[$spare_box yMax] / double($dbu)}]]

proc mean_location {inst located} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $located $neighbour]} {
        continue
      }
      lassign [dict get $located $neighbour] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set located [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set located $inst [$inst getLocation]
  }
}
set targets [dict create]
for {set round 0} {$round < 8 && [dict size $targets] < [llength $added]} {incr round} {
  foreach inst $added {
    if {[dict exists $targets $inst]} {
      continue
    }
    set location [mean_location $inst $located]
    if {$location ne ""} {
      dict set targets $inst $location
      dict set located $inst $location
    }
  }
}
foreach inst $added {
  if {![dict exists $targets $inst]} {
    utl::error ECO 6 "[$inst getName] has no placed neighbour."
  }
}

# Read engine gates: spread over the spare area in the order of their targets, legalized below
set xs {}
set ys {}
foreach inst $engine_cells {
  lassign [dict get $targets $inst] x y
  lappend xs $x
  lappend ys $y
}
set low_x [tcl::mathfunc::min {*}$xs]
set low_y [tcl::mathfunc::min {*}$ys]
set span_x [expr {max(1, [tcl::mathfunc::max {*}$xs] - $low_x)}]
set span_y [expr {max(1, [tcl::mathfunc::max {*}$ys] - $low_y)}]
foreach inst $engine_cells {
  lassign [dict get $targets $inst] x y
  set master [$inst getMaster]
  set room_x [expr {[$spare_box dx] - [$master getWidth]}]
  set room_y [expr {[$spare_box dy] - [$master getHeight]}]
  $inst setLocation [expr {[$spare_box xMin] + round(($x - $low_x) * $room_x / double($span_x))}] \
    [expr {[$spare_box yMin] + round(($y - $low_y) * $room_y / double($span_y))}]
  $inst setPlacementStatus PLACED
}

# Register block cells: each takes the place of the nearest fill cell that is wide enough, and the rest
# of that fill cell's width gets fill cells again, so that only the fill cells under new cells change
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  set master [$db findMaster $name]
  if {$master ne "NULL" && [string match *_R $name]} {
    lappend fill_masters [list [$master getWidth] $master]
  }
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]

# Runs of abutting fill cells in each row: start, width, fill cells
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
set runs {}
dict for {y row} $rows {
  set run {}
  set run_end ""
  foreach entry [lsort -integer -index 0 $row] {
    lassign $entry x width inst
    if {$run ne "" && $x != $run_end} {
      lappend runs [list [lindex $run 0 0] $y [expr {$run_end - [lindex $run 0 0]}] $run]
      set run {}
    }
    lappend run $entry
    set run_end [expr {$x + $width}]
  }
  if {$run ne ""} {
    lappend runs [list [lindex $run 0 0] $y [expr {$run_end - [lindex $run 0 0]}] $run]
  }
}
puts "[llength $runs] runs of fill cells"

set fill_removed 0
set fill_added 0
foreach inst $added {
  if {$inst in $engine_cells} {
    continue
  }
  lassign [dict get $targets $inst] x y
  set width [[$inst getMaster] getWidth]
  set best -1
  set best_distance 0
  set index 0
  foreach run $runs {
    lassign $run run_x run_y run_width
    if {$run_width >= $width} {
      set distance [expr {abs($run_x - $x) + abs($run_y - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    utl::error ECO 9 "No run of fill cells wide enough for [$inst getName]."
  }
  lassign [lindex $runs $best] run_x run_y run_width run
  set runs [lreplace $runs $best $best]
  set orient [[lindex $run 0 2] getOrient]
  set covered 0
  foreach entry $run {
    if {$covered >= $width} {
      break
    }
    lassign $entry fill_x fill_width filler
    odb::dbInst_destroy $filler
    incr fill_removed
    incr covered $fill_width
  }
  $inst setOrient $orient
  $inst setLocation $run_x $run_y
  $inst setPlacementStatus PLACED
  set gap_x [expr {$run_x + $width}]
  set left [expr {$covered - $width}]
  while {$left > 0} {
    foreach entry $fill_masters {
      lassign $entry fill_width master
      if {$fill_width <= $left} {
        break
      }
    }
    set piece [odb::dbInst_create $block $master "eco_fill_$fill_added"]
    $piece setOrient $orient
    $piece setLocation $gap_x $run_y
    $piece setPlacementStatus PLACED
    incr fill_added
    incr gap_x $fill_width
    incr left -$fill_width
  }
}
puts "Placed [llength $engine_cells] read engine gates in the spare area and\
[expr {[llength $added] - [llength $engine_cells]}] cells beside the registers that they read, in place of $fill_removed fill cells,\
with $fill_added fill cells in what those left"

# Legalize only the new cells: every other cell is locked and keeps its place
odb::dbBlockage_destroy $spare
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $engine_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Fill the rest of the spare area's rows, so that the wells of the new cells join the taps of their rows
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)

# Connect the new cells' supplies
global_connect

# Route the changed nets globally, then in detail. The router keeps what it can of their old wires.
set drc_report $::env(ECO_DRC_REPORT)
set violations [eco_route_finish $drc_report]
puts "Routing violations left: $violations"

# Move the cells of the paths that the new logic made late to faster threshold voltages first, which
# adds and moves no cell, then mend what is left by sizing and buffering on the routed wires
if {$violations == 0} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  source $::env(ECO_VT_SWAP_TCL)
  vt_swap $::env(ECO_SETUP_MARGIN) 8 $::env(ECO_SLVT_SHARE) 5000 $::env(ECO_HOLD_GUARD) 1

  set violations [eco_repair $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(PLATFORM_DIR)/rcx_patterns.rules]
}
if {$violations > 0} {
  write_db $::env(ECO_DB).failed
  utl::error ECO 10 "$violations routing violations are left, see $drc_report."
}

# Report the ECO's figures against the start, fill cells apart
proc is_fill {master_name} {
  return [expr {[[$::db findMaster $master_name] getType] eq "CORE_SPACER"}]
}
set counts [dict create added 0 removed 0 resized 0 moved 0 flops_added 0 flops_removed 0 fill_added 0 fill_removed 0]
set cells_now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set cells_now $name 1
  if {![dict exists $start $name]} {
    if {[is_fill $master]} {
      dict incr counts fill_added
    } else {
      dict incr counts added
      if {[[$inst getMaster] isSequential]} {
        dict incr counts flops_added
      }
    }
    continue
  }
  lassign [dict get $start $name] start_master location status
  if {$master ne $start_master} {
    dict incr counts resized
  }
  if {[$inst getLocation] ne $location} {
    dict incr counts moved
  }
}
dict for {name entry} $start {
  if {![dict exists $cells_now $name]} {
    set master [lindex $entry 0]
    if {[is_fill $master]} {
      dict incr counts fill_removed
    } else {
      dict incr counts removed
      if {[[$db findMaster $master] isSequential]} {
        dict incr counts flops_removed
      }
    }
  }
}
set figures [open $::env(ECO_FIGURES) w]
foreach {label key} {"cells added" added "cells removed" removed "cells resized" resized "cells moved" moved \
  "flops added" flops_added "flops removed" flops_removed "fill cells added" fill_added "fill cells removed" fill_removed} {
  puts $figures "$label: [dict get $counts $key]"
  puts "ECO $label: [dict get $counts $key]"
}
foreach {label value} [list "gates and flops of the edit" [llength $added] "nets of the edit" [dict size $rerouted]] {
  puts $figures "$label: $value"
  puts "ECO $label: $value"
}
dict for {chain length} $lengths {
  puts $figures "chain $chain length: $length"
}
close $figures

write_db $::env(ECO_DB)
