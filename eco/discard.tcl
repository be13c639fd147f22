# Discard ECO on the spare cells of the routed top

source $::env(LAYOUT_COMMANDS_TCL)
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(ECO_THREADS)

# Record the start: every instance with its master, place and status, and every net's wiring
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  set found {}
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName] via"
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend found [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return [lsort $found]
}

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set start_wiring [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set start_wiring [$net getName] [wire_shapes $net]
}
puts "Start database: [dict size $start] instances, [dict size $start_wiring] signal nets"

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

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error ECO 3 "Net [$net getName] has no driver."
}

# Move a pin to a net. The tree, scan and spare steps mark some cells and nets untouchable, so lift
# the mark for the edit and set it again.
set edited_nets [dict create]
proc join_net {iterm net} {
  set inst [$iterm getInst]
  set fixed [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::edited_nets [$old getName] 1
    set untouchable [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $untouchable
  }
  dict set ::edited_nets [$net getName] 1
  set untouchable [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $untouchable
  $inst setDoNotTouch $fixed
}

# Time the design in functional mode at the slow corner, so that routing goes by slack and late gates
# take fast spares, and at the fast corner, where hold binds. The mode is named before the constraints
# are read, so that the shift mode can join it for the repairs (time_both_modes below).
define_corners slow fast
foreach lib $::env(ECO_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
set_mode func
set ::SIGNOFF_MODE func
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Open a session of edits that the router follows
source $::env(ECO_ROUTE_TCL)
eco_route_open

# Free spares by function: the master's name without its threshold voltage
set free [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_*_tie $name]} {
    continue
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> function vt]} {
    utl::error ECO 4 "Spare $name has no kit master."
  }
  dict lappend free $function $inst
  incr spare_count
}
puts "Spare cells: $spare_count, by function: [lsort [dict keys $free]]"

proc spare_tie {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_low [$net getName]]} {
      return $net
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Take the free spare of a function nearest to a point. A late gate takes the nearest SLVT spare
# unless another is nearer by more than ECO_VT_REACH um.
proc take_spare {function point late} {
  if {![dict exists $::free $function] || [llength [dict get $::free $function]] == 0} {
    utl::error ECO 5 "No free spare $function is left."
  }
  set best ""
  set best_distance 0
  set best_fast ""
  set best_fast_distance 0
  foreach inst [dict get $::free $function] {
    set gap [distance [center $inst] $point]
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
    if {[string match *_SL [[$inst getMaster] getName]] && ($best_fast eq "" || $gap < $best_fast_distance)} {
      set best_fast $inst
      set best_fast_distance $gap
    }
  }
  if {$late && $best_fast ne "" && $best_fast_distance - $best_distance <= $::env(ECO_VT_REACH) * $::dbu} {
    set best $best_fast
  }
  set left [dict get $::free $function]
  set index [lsearch -exact $left $best]
  dict set ::free $function [lreplace $left $index $index]
  return $best
}

# The scan path that leaves a register's QN: the successor's scan input, or the first of the buffers
# that hold repair put in front of it, which the QN net drives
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

# The scan input that follows a register in its chain, or the scan output buffer after the last. Repair
# may have put buffers or inverter pairs between them, which the loop's gates share, so the path is
# searched through buffers and inverters, and must invert an even number of times.
proc scan_load {register} {
  set name [$register getName]
  if {[dict exists $::chain_next $name]} {
    set target [[$::block findInst [dict get $::chain_next $name]] findITerm SI]
  } else {
    set target ""
  }
  set frontier [list [list [pin_net $register QN] 0]]
  for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inversions
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {$iterm eq $target || ($target eq "" && [string match "scan_out_buffer_*" [$inst getName]])} {
          if {$inversions % 2 != 0} {
            utl::error ECO 6 "The scan path from $name inverts an odd number of times."
          }
          return $iterm
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [expr {$inversions + [string match INV* $master]}]]
          }
        }
      }
    }
    set frontier $next
  }
  utl::error ECO 7 "No scan path from $name to its successor."
}

# Give a register's loop loads a new driver: the register's QN moves to a new net that takes its
# successor's scan input straight, so the loads keep their net and wires
proc split_register_output {register new_name} {
  set net [pin_net $register QN]
  set scan [scan_load $register]
  set own [odb::dbNet_create $::block $new_name]
  join_net [$register findITerm QN] $own
  join_net $scan $own
  return [list $net $own]
}

# Base nets of the cones' ports
set ports [dict create]
foreach {port register} {
  request_valid_n u_control.u_axil_slave.request_valid
  lite_phase_n u_control.u_axil_slave.lite_phase
  phase_seen_n u_control.u_registers.phase_seen
  request_write_n u_control.u_axil_slave.request_write
  request_strobe_1_n {u_control.u_axil_slave.request_strobe[1]}
  request_data_8_n {u_control.u_axil_slave.request_data[8]}
  core_rst_n u_control.u_reset.core_rst
} {
  dict set ports $port [pin_net [register $register] QN]
}
foreach index {0 1 2 3 4 5} {
  dict set ports "request_word_n\[$index\]" [pin_net [register "u_control.u_axil_slave.request_word\[$index\]"] QN]
}
foreach bit {0 1} {
  dict set ports "head_port_n\[$bit\]" [pin_net [register "u_order_queue.stage_port\[0\]\[$bit\]"] QN]
  dict set ports "next_port_n\[$bit\]" [pin_net [register "u_order_queue.stage_port\[1\]\[$bit\]"] QN]
}
foreach lane {0 1 2 3} {
  foreach {port record bit} [list first_error_n first $::env(ECO_ERROR_BIT) first_truncated_n first $::env(ECO_TRUNCATED_BIT) \
    second_error_n second $::env(ECO_ERROR_BIT) second_truncated_n second $::env(ECO_TRUNCATED_BIT)] {
    dict set ports "$port\[$lane\]" \
      [pin_net [register "u_read_engine.g_lane\[$lane\].u_prefetch.$record\[$bit\]"] QN]
  }
}

# The read data register's bit 8 takes the read-back on a new net, and its old input feeds the cones
set read_back [register {u_control.u_registers.read_data[8]}]
dict set ports read_data_8_base [pin_net $read_back D]
set read_input [odb::dbNet_create $block eco_read_data_8]
join_net [$read_back findITerm D] $read_input
dict set ports read_data_8 $read_input

# The discard and hold registers' loop loads take the cones' outputs. The discard register's own
# output feeds the cones and its scan path; the hold register keeps only its scan path.
set copy [register u_read_engine.discard_set]
lassign [split_register_output $copy eco_discard_set_n] discard_loads discard_own
dict set ports discard_n $discard_loads
dict set ports discard_set_n $discard_own
set hold_register [register u_read_engine.hold_set]
lassign [split_register_output $hold_register eco_hold_set_n] hold_loads hold_own
dict set ports hold_n $hold_loads

# The discard register's input gate reads the new bit in place of its tie cell
set copy_gate [driver [pin_net $copy D]]
set copy_input ""
foreach iterm [$copy_gate getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [string match TIELO* [[[driver $net] getMaster] getName]]} {
    set copy_input $iterm
  }
}
if {$copy_input eq ""} {
  utl::error ECO 8 "No tie cell in front of [$copy getName]."
}
set enable_net [odb::dbNet_create $block eco_discard_enable]
join_net $copy_input $enable_net
dict set ports discard_enable $enable_net

# CONTROL bit 8: the spare flop nearest to the read data register and the request registers
set enable_point [center $read_back]
set flop [take_spare SDFHx1 $enable_point 0]
set flop_tie [spare_tie $flop]
set enable_next [odb::dbNet_create $block eco_discard_enable_next]
join_net [$flop findITerm D] $enable_next
dict set ports discard_enable_next $enable_next
dict set ports discard_enable_n [pin_net $flop QN]
puts [format "CONTROL bit 8 register: %s, %.2f um from read_data\[8\]" [$flop getName] \
  [expr {[distance [center $flop] $enable_point] / double($dbu)}]]

# Read the cones' gates from their netlist
set netlist_file [open $::env(ECO_CONES)]
set netlist [read $netlist_file]
close $netlist_file
set gates {}
foreach {match master name pins} [regexp -all -inline {(\S+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(([^;]*)\);} $netlist] {
  regexp {^(.*)_ASAP7_75t_[A-Z]+$} $master -> function
  set connections {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^)]*?)\s*\)} $pins] {
    lappend connections $pin $net
  }
  lappend gates [list $name $function $connections]
}
if {[regexp {\massign\M} $netlist]} {
  utl::error ECO 9 "The cones' netlist joins nets by assign, which the ECO does not map."
}
puts "Cones: [llength $gates] gates"

# Net of a cone signal: a port's base net, or a new net for an inner signal
proc cone_net {signal} {
  if {[dict exists $::ports $signal]} {
    return [dict get $::ports $signal]
  }
  set name "eco_cone_[string trim $signal _]"
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  dict set ::ports $signal $net
  return $net
}

# Late gates: those in the fan-in of the loop's outputs
set drives [dict create]
foreach gate $gates {
  lassign $gate name function connections
  foreach {pin signal} $connections {
    if {$pin eq "Y"} {
      dict set drives $signal $gate
    }
  }
}
set late [dict create]
set pending {discard_n hold_n}
while {[llength $pending] > 0} {
  set pending [lassign $pending signal]
  if {![dict exists $drives $signal]} {
    continue
  }
  set gate [dict get $drives $signal]
  set name [lindex $gate 0]
  if {[dict exists $late $name]} {
    continue
  }
  dict set late $name 1
  foreach {pin input} [lindex $gate 2] {
    if {$pin ne "Y"} {
      lappend pending $input
    }
  }
}

# Bind the gates in rounds: each round binds the gates whose pins have places, at the mean of those
# places, so that gates fed only by other new gates follow them
proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isPlaced] && ![string match spare_*_tie [$inst getName]]} {
      lappend places [center $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $places
}

# A loop gate goes to the pin place nearest to all its other pins, so that a long wire between two
# groups of pins is driven once, and not split by a gate halfway. Other gates go to the mean place.
proc mean {places} {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    lassign $place x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

proc medoid {places} {
  set best ""
  set best_sum 0
  foreach place $places {
    set sum 0
    foreach other $places {
      incr sum [distance $place $other]
    }
    if {$best eq "" || $sum < $best_sum} {
      set best $place
      set best_sum $sum
    }
  }
  return $best
}

set bound [dict create]
set report {}
proc bind_gate {gate point is_late} {
  lassign $gate name function connections
  set spare [take_spare $function $point $is_late]
  foreach {pin signal} $connections {
    join_net [$spare findITerm $pin] [cone_net $signal]
  }
  dict set ::bound $name $spare
  lappend ::report [list $name $function [$spare getName] [[$spare getMaster] getName] \
    [expr {[distance [center $spare] $point] / double($::dbu)}] $is_late]
}

proc gate_places {gate} {
  set places {}
  foreach {pin signal} [lindex $gate 2] {
    if {[dict exists $::ports $signal]} {
      lappend places {*}[pin_places [dict get $::ports $signal]]
    }
  }
  return $places
}

# Bind the loop's gates from its outputs back, each gate after all the gates that it drives
set depth [dict create]
foreach gate $gates {
  lassign $gate name function connections
  if {[dict exists $late $name]} {
    dict set depth $name 0
  }
}
set gate_of [dict create]
foreach gate $gates {
  dict set gate_of [lindex $gate 0] $gate
}
for {set pass 0} {$pass < [llength $gates]} {incr pass} {
  foreach gate $gates {
    lassign $gate name function connections
    if {![dict exists $late $name]} {
      continue
    }
    foreach {pin signal} $connections {
      if {$pin eq "Y" || ![dict exists $drives $signal]} {
        continue
      }
      set source [lindex [dict get $drives $signal] 0]
      if {[dict exists $late $source] && [dict get $depth $source] < [dict get $depth $name] + 1} {
        dict set depth $source [expr {[dict get $depth $name] + 1}]
      }
    }
  }
}
foreach entry [lsort -integer -index 1 [lmap {name level} $depth {list $name $level}]] {
  set gate [dict get $gate_of [lindex $entry 0]]
  set places [gate_places $gate]
  if {[llength $places] == 0} {
    utl::error ECO 10 "Loop gate [lindex $gate 0] has no placed neighbour."
  }
  bind_gate $gate [medoid $places] 1
}

# Bind the other gates in rounds: each round binds the gates whose pins have places, at the mean of
# those places, so that gates fed only by other new gates follow them
for {set round 0} {$round < 16 && [dict size $bound] < [llength $gates]} {incr round} {
  foreach gate $gates {
    set name [lindex $gate 0]
    if {[dict exists $bound $name]} {
      continue
    }
    set places [gate_places $gate]
    if {[llength $places] > 0} {
      bind_gate $gate [mean $places] 0
    }
  }
}
if {[dict size $bound] < [llength $gates]} {
  utl::error ECO 11 "Only [dict size $bound] of [llength $gates] cone gates were bound."
}

# Check that every cone output and every moved pin has a driver
foreach signal {discard_enable_next discard_enable read_data_8 discard_n hold_n} {
  set net [dict get $ports $signal]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    utl::error ECO 12 "Cone output $signal ([$net getName]) has $drivers drivers."
  }
}

# Drive each long new net from a spare buffer beside its driver: the strongest free one within
# ECO_BUFFER_REACH um, SLVT first on the loop. The net keeps its loads and the gate drives the buffer.
proc span {net} {
  set places [pin_places $net]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

proc rank_before {rank other} {
  foreach value $rank value_other $other {
    if {$value < $value_other} {
      return 1
    }
    if {$value > $value_other} {
      return 0
    }
  }
  return 0
}

set buffered {}
dict for {name spare} $bound {
  set output [$spare findITerm Y]
  set net [$output getNet]
  if {[span $net] < $::env(ECO_BUFFER_SPAN)} {
    continue
  }
  set point [center $spare]
  set choice ""
  set strength 0
  foreach function {BUFx12f BUFx4 BUFx2} {
    incr strength
    if {![dict exists $free $function]} {
      continue
    }
    foreach candidate [dict get $free $function] {
      set gap [expr {[distance [center $candidate] $point] / double($dbu)}]
      if {$gap > $::env(ECO_BUFFER_REACH)} {
        continue
      }
      set fast [expr {[dict exists $late $name] && [string match *_SL [[$candidate getMaster] getName]]}]
      set rank [list [expr {!$fast}] $strength $gap]
      if {$choice eq "" || [rank_before $rank $best_rank]} {
        set choice [list $function $candidate]
        set best_rank $rank
      }
    }
  }
  if {$choice eq ""} {
    puts "No free spare buffer within reach of [$spare getName], whose net spans [format %.1f [span $net]] um"
    continue
  }
  lassign $choice function buffer
  set left [dict get $free $function]
  set index [lsearch -exact $left $buffer]
  dict set free $function [lreplace $left $index $index]
  set drive [odb::dbNet_create $block "[$net getName]_drive"]
  join_net $output $drive
  join_net [$buffer findITerm A] $drive
  join_net [$buffer findITerm Y] $net
  lappend buffered $net
  lappend report [list "$name buffer" $function [$buffer getName] [[$buffer getMaster] getName] \
    [expr {[distance [center $buffer] $point] / double($dbu)}] [dict exists $late $name]]
  puts [format "Net %s (%.1f um) driven by %s" [$net getName] [span $net] [$buffer getName]]
}

# Route the long new nets on the upper layers
eco_route_layers $buffered $::env(ECO_LONG_LAYERS)

# Drop the nets that the edit left without pins
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] eq "SIGNAL"} {
    dict unset edited_nets [$net getName]
    odb::dbNet_destroy $net
  }
}

# Route the edited nets. No cell is placed or moved, and the router keeps what it can of the old wires.
set drc_report $::env(ECO_DRC_REPORT)
set violations [eco_route_finish $drc_report]
puts "Routing violations left: $violations"
if {$violations > 0} {
  write_db $::env(ECO_DB).failed
  utl::error ECO 13 "$violations routing violations are left, see $drc_report."
}

# From here on the repairs time what the router left: the extraction of the detailed routes (the
# project's extract_for_timing, which prices every net, where the router's own look after its edits
# prices only a selection), in both modes. The shift mode's constraints are read into a mode of their
# own, with a scene at each corner. Margins are given in ps and the session's time unit is the
# libraries', so each is changed to that unit before it is compared.
proc time_both_modes {} {
  set ::SIGNOFF_MODE shift
  read_sdc -mode shift $::env(ECO_SDC)
  unset ::SIGNOFF_MODE
  define_scene shift_slow -mode shift -liberty $::env(ECO_LIBS)
  define_scene shift_fast -mode shift -liberty $::env(ECO_FAST_LIBS)
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}
time_both_modes
set scenes [lmap scene [sta::scenes] {$scene name}]
puts "Timing scenes of the repairs: $scenes"

proc ps_in_units {ps} {
  return [sta::time_sta_ui [expr {$ps * 1e-12}]]
}

proc units_in_ps {time} {
  return [expr {[sta::time_ui_sta $time] / 1e-12}]
}

proc extract_routes {} {
  extract_for_timing $::env(ECO_RCX_RULES)
}

# The worst end of each pin under a margin in ps, over the scenes, of paths from one clock to another if
# given: a list of {name slack scene pin}, worst first, in ps
proc ends_under {delay margin scenes {from ""} {to ""}} {
  set worst [dict create]
  set clocks {}
  if {$from ne ""} {
    set clocks [list -from [get_clocks $from] -to [get_clocks $to]]
  }
  foreach scene $scenes {
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene {*}$clocks -slack_max [ps_in_units $margin] \
      -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
      set full [get_full_name [$path_end pin]]
      set slack [expr {[$path_end slack] / 1e-12}]
      if {![dict exists $worst $full] || $slack < [lindex [dict get $worst $full] 0]} {
        dict set worst $full [list $slack $scene [$path_end pin]]
      }
    }
  }
  set ends {}
  dict for {full entry} $worst {
    lassign $entry slack scene pin
    lappend ends [list $full $slack $scene $pin]
  }
  return [lsort -real -index 1 $ends]
}

# The worst setup and hold slack of each scene, in ps
proc scene_slacks {scenes} {
  set figures {}
  foreach scene $scenes {
    foreach delay {max min} {
      set path_end [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
      if {$path_end eq ""} {
        lappend figures $scene $delay none
      } else {
        lappend figures $scene $delay [list [expr {[$path_end slack] / 1e-12}] [get_full_name [$path_end pin]]]
      }
    }
  }
  return $figures
}

# The free spare of a function nearest to a point, and its distance in um, without taking it
proc nearest_free {function point} {
  set best ""
  set best_distance 0
  if {[dict exists $::free $function]} {
    foreach inst [dict get $::free $function] {
      set gap [distance [center $inst] $point]
      if {$best eq "" || $gap < $best_distance} {
        set best $inst
        set best_distance $gap
      }
    }
  }
  return [list $best [expr {$best_distance / double($::dbu)}]]
}

# Recover setup on ends that the edit left under ECO_SETUP_MARGIN ps: where the hold buffers of the base
# stand in front of such an end and its hold slack covers them, the end takes the net in front of them,
# and the buffers stay in place with their outputs open
extract_routes
set bypassed 0
set ends [ends_under max $::env(ECO_SETUP_MARGIN) $scenes]
if {[llength $ends] > 0} {
  eco_route_open
  foreach end $ends {
    lassign $end full slack scene end_pin
    set inst [$block findInst [file dirname $full]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [file tail $full]]
    set hold [units_in_ps [get_property $end_pin slack_min]]
    set net [$iterm getNet]
    set chain {}
    while {$hold - [llength $chain] * $::env(ECO_HOLD_BUFFER_DELAY) - $::env(ECO_HOLD_BUFFER_DELAY) >= \
      $::env(ECO_HOLD_GUARD)} {
      set driver [driver $net]
      if {![string match hold* [$driver getName]] || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] \
        || [llength [$net getITerms]] != 2} {
        break
      }
      lappend chain $driver
      set net [pin_net $driver A]
    }
    if {[llength $chain] == 0} {
      puts [format "Setup %.2f ps at %s (%s): no hold buffer to take off" $slack $full $scene]
      continue
    }
    join_net $iterm $net
    foreach buffer $chain {
      set output [[$buffer findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1} {
        [$buffer findITerm Y] disconnect
        dict unset edited_nets [$output getName]
        odb::dbNet_destroy $output
      }
      incr bypassed
    }
    puts [format "Setup %.2f ps at %s (%s), hold %.2f ps: %s taken off" $slack $full $scene $hold \
      [lmap buffer $chain {$buffer getName}]]
  }
  set violations [eco_route_finish $drc_report]
  if {$violations > 0} {
    write_db $::env(ECO_DB).failed
    utl::error ECO 17 "$violations routing violations are left after the setup recovery, see $drc_report."
  }
  extract_routes
}

# Mend hold with spare delay cells: each end under ECO_HOLD_MARGIN ps of hold slack in any scene of
# either mode (FF binds) gets the nearest free delay cell in front of it, the router takes the new nets,
# and the routes are extracted and timed again. Nothing else pads hold.
proc hold_misses {scenes} {
  set misses [ends_under min $::env(ECO_HOLD_MARGIN) $scenes]
  set names {}
  foreach miss $misses {
    lappend names [lindex $miss 0]
  }
  foreach {from to} {lite_clk clk} {
    foreach miss [ends_under min $::env(ECO_CROSSING_HOLD_MARGIN) $scenes $from $to] {
      if {[lindex $miss 0] ni $names} {
        lappend misses $miss
        lappend names [lindex $miss 0]
      }
    }
  }
  return [lsort -real -index 1 $misses]
}

set hold_cells 0
set hold_before [scene_slacks $scenes]
for {set round 0} {$round < 3} {incr round} {
  set misses [hold_misses $scenes]
  puts "Hold round $round: [llength $misses] ends under $::env(ECO_HOLD_MARGIN) ps, or under\
    $::env(ECO_CROSSING_HOLD_MARGIN) ps from lite_clk to clk, on the extracted routes"
  if {[llength $misses] == 0} {
    break
  }
  eco_route_open
  set padded_now 0
  foreach miss $misses {
    lassign $miss full slack scene
    set inst [$block findInst [file dirname $full]]
    if {$inst eq "NULL"} {
      puts [format "Hold %.2f ps at %s (%s): a port, which no spare delay cell pads" $slack $full $scene]
      continue
    }
    set iterm [$inst findITerm [file tail $full]]
    set delay [take_spare HB1xp67 [center $inst] 0]
    set padded [odb::dbNet_create $block "eco_hold_$hold_cells"]
    join_net [$delay findITerm A] [$iterm getNet]
    join_net [$delay findITerm Y] $padded
    join_net $iterm $padded
    set gap [expr {[distance [center $delay] [center $inst]] / double($dbu)}]
    lappend report [list "hold $full" HB1xp67 [$delay getName] [[$delay getMaster] getName] $gap 0]
    puts [format "Hold %.2f ps at %s (%s): %s in front, %.2f um away" $slack $full $scene [$delay getName] $gap]
    incr hold_cells
    incr padded_now
  }
  if {$padded_now == 0} {
    break
  }
  set violations [eco_route_finish $drc_report]
  if {$violations > 0} {
    write_db $::env(ECO_DB).failed
    utl::error ECO 16 "$violations routing violations are left after hold repair, see $drc_report."
  }
  extract_routes
}

# Check the result on the extracted routes: the worst setup and hold of each scene, and each end left
# under the hold margin with the free delay cell nearest to it
set hold_after [scene_slacks $scenes]
foreach {scene delay entry} $hold_after {
  puts [format "After the repairs, %s %s: %s" $scene [expr {$delay eq "max" ? "setup" : "hold"}] $entry]
}
set hold_left {}
foreach miss [hold_misses $scenes] {
  lassign $miss full slack scene
  set inst [$block findInst [file dirname $full]]
  if {$inst eq "NULL"} {
    lappend hold_left [format "%s %.2f ps (%s), a port" $full $slack $scene]
    continue
  }
  lassign [nearest_free HB1xp67 [center $inst]] spare gap
  lappend hold_left [format "%s %.2f ps (%s), nearest free HB1xp67 %s" $full $slack $scene \
    [expr {$spare eq "" ? "none" : [format "%s at %.2f um" [$spare getName] $gap]}]]
}
foreach left $hold_left {
  puts "Hold under its margin left: $left"
}

# Report the binding: each cone gate, its spare and the distance from the mean of its pins
set binding [open $::env(ECO_BINDING) w]
puts $binding [format "%-8s %-10s %-36s %-22s %9s  %s" gate function spare master "distance" loop]
foreach entry $report {
  lassign $entry name function spare master gap is_late
  puts $binding [format "%-8s %-10s %-36s %-22s %6.2f um  %s" $name $function $spare $master $gap \
    [expr {$is_late ? "yes" : ""}]]
}
close $binding

# Count the ECO's changes against the start, and the nets and layers whose wiring changed
set counts [dict create added 0 removed 0 resized 0 moved 0]
set cells_now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set cells_now $name 1
  if {![dict exists $start $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $start $name] start_master location status
  if {[[$inst getMaster] getName] ne $start_master} {
    dict incr counts resized
  }
  if {[$inst getLocation] ne $location} {
    dict incr counts moved
  }
}
dict for {name entry} $start {
  if {![dict exists $cells_now $name]} {
    dict incr counts removed
  }
}
set rerouted 0
set layers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set now [wire_shapes $net]
  set before [expr {[dict exists $start_wiring $name] ? [dict get $start_wiring $name] : {}}]
  if {$now ne $before} {
    incr rerouted
    set old_shapes [dict create]
    foreach shape $before {
      dict set old_shapes $shape 1
    }
    set new_shapes [dict create]
    foreach shape $now {
      dict set new_shapes $shape 1
      if {![dict exists $old_shapes $shape]} {
        dict incr layers [lindex $shape 0]
      }
    }
    foreach shape $before {
      if {![dict exists $new_shapes $shape]} {
        dict incr layers [lindex $shape 0]
      }
    }
  }
}
set figures [open $::env(ECO_FIGURES) w]
foreach {label key} {"cells added" added "cells removed" removed "cells resized" resized "cells moved" moved} {
  puts $figures "$label: [dict get $counts $key]"
  puts "ECO $label: [dict get $counts $key]"
}
foreach {label value} [list "cone gates bound to spares" [dict size $bound] "spare flops used" 1 \
  "spare buffers on long nets" [llength $buffered] "spare delay cells for hold" $hold_cells \
  "base hold buffers taken off late ends" $bypassed \
  "nets edited" [dict size $edited_nets] "nets rerouted" $rerouted \
  "layers with changed wiring" [lsort [dict keys $layers]]] {
  puts $figures "$label: $value"
  puts "ECO $label: $value"
}
dict for {layer shapes} $layers {
  puts $figures "changed shapes on $layer: $shapes"
}
foreach {label list} [list "before the hold repair" $hold_before "after the repairs" $hold_after] {
  foreach {scene delay entry} $list {
    lassign $entry slack pin
    puts $figures [format "%s %s, %s: %s" [expr {$delay eq "max" ? "setup" : "hold"}] $label $scene \
      [expr {$entry eq "none" ? "none" : [format "%.2f ps at %s" $slack $pin]}]]
  }
}
puts $figures "ends under the hold margin left: [llength $hold_left]"
foreach left $hold_left {
  puts $figures "  $left"
}
close $figures
if {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] + [dict get $counts moved] > 0} {
  utl::error ECO 14 "The ECO changed base cells: $counts."
}

# The chains stay as they are: the spare flop was stitched with the base
file copy -force $::env(ECO_CHAINS_IN) $::env(ECO_CHAINS_OUT)

write_db $::env(ECO_DB)
