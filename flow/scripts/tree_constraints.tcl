# Constraints of the built tree

# Time the built tree: the port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
set ::FLAT_INPUT_SHIFT 0
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Count the core inputs' budgets from the block's mean clock arrival with the lanes' registers in it.
# Sign-off times the top with the lanes' views, whose registers are no sinks, but the block's
# integrator and flat timing see every register: with the lanes flat, the mean arrival that the
# budgets count from moved 27 ps later at SS, and the m_axis tready paths, which sign-off read at
# +6.4 ps, missed by 32.4 ps (run record 014). The flow closes the inputs against the later of the two
# means. Each lane adds its registers (BLOCK_REGISTERS_FILE, from its view) at its clock pin's arrival
# plus its own tree's mean insertion delay (BLOCK_LATENCY_FILE), at the slow corner that both files are for.
proc flat_input_shift {} {
  foreach {name variable} {latency BLOCK_LATENCY_FILE registers BLOCK_REGISTERS_FILE} {
    set file [open $::env($variable)]
    set $name [string trim [read $file]]
    close $file
    if {![string is double -strict [set $name]]} {
      error "tree_constraints.tcl: $::env($variable) holds no number"
    }
  }
  set found [::clock_arrival::sinks clk]
  set corner $::env(FLAT_SHIFT_CORNER)
  if {![dict exists $found $corner]} {
    error "tree_constraints.tcl: no clock arrival at corner $corner, only at [dict keys $found]"
  }
  set pins [dict get $found $corner]
  set top_count [dict size $pins]
  set top_mean [::clock_arrival::mean $pins]
  set sum [expr {$top_count * $top_mean}]
  set count $top_count
  set lanes 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BLOCK_MASTER)} {
      continue
    }
    set pin [get_pins "[$inst getName]/clk"]
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      error "tree_constraints.tcl: no clock arrival at [$inst getName]/clk"
    }
    set lane_mean [expr {($early + $late) / 2 + $latency}]
    set sum [expr {$sum + $registers * $lane_mean}]
    set count [expr {$count + $registers}]
    incr lanes
  }
  if {$lanes == 0} {
    error "tree_constraints.tcl: no instance of $::env(BLOCK_MASTER)"
  }
  set shift [expr {max($sum / $count - $top_mean, 0.0) + $::env(FLAT_SHIFT_MARGIN)}]
  utl::info FLW 958 [format "Mean clock arrival at %s: %.1f ps at the top's %d registers, %.1f ps with the %d lanes' registers; inputs shifted by %.1f ps with a margin of %s ps." \
    $corner $top_mean $top_count [expr {$sum / $count}] $lanes $shift $::env(FLAT_SHIFT_MARGIN)]
  return $shift
}
if {[info exists ::env(BLOCK_REGISTERS_FILE)]} {
  set ::FLAT_INPUT_SHIFT [flat_input_shift]
  source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# Free the scan enable for repair, so that the shift paths get hold buffers too.
# Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# Give the scan inputs their shift mode hold bound, with no setup demand, so that
# the first flop of each chain gets hold buffers as well
set scan_clocks [dict create]
foreach {clock first count} $::env(SCAN_CHAIN_PORTS) {
  for {set index $first} {$index < $first + $count} {incr index} {
    dict set scan_clocks $index $clock
  }
}
foreach port [get_ports scan_in*] {
  regexp {\[([0-9]+)\]} [get_full_name $port] -> index
  set clock [expr {[dict exists $scan_clocks $index] ? [dict get $scan_clocks $index] : "clk"}]
  unset_case_analysis $port
  set_input_delay {*}[at_mean_arrival $clock] -max 0 $port
  set_input_delay {*}[at_mean_arrival $clock] -min 0 $port
}
