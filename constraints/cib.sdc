# Top level constraints

# Read a setting from Tcl or the environment
proc sdc_setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Select the mode, func unless one is set
set mode [sdc_setting SIGNOFF_MODE func]
if {$mode ni {func shift}} {
  error "cib.sdc: unknown mode $mode"
}

# Speed grade: the core clock's period in ps as clk_period. The file lies in constraints/ under the project's root,
# which is the working folder of sign-off; the build names it in CIB_PERIOD_FILE.
source [sdc_setting CIB_PERIOD_FILE constraints/period.tcl]

# Clocks
# lite_clk is divided from clk outside the block with its rising edges on those of clk. Both waveforms
# start at 0, so the timer relates the two clocks and times every crossing between them as synchronous.
create_clock -name clk -period [dict get [list func $clk_period shift 10000] $mode] [get_ports clk]
create_clock -name lite_clk -period [dict get [list func [expr {2 * $clk_period}] shift 10000] $mode] [get_ports lite_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the register files twice as much, since their Liberty is typical only.
# The lanes' macros are named too, for flat timing across the hierarchy.
set typical_only [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Hold scan_en at 0 in functional mode and at 1 while the chains shift.
# The tester changes it only with the clocks stopped, so its own edges are not timed.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# Hold scan_in at 0 in functional mode. With scan_en at 0 it reaches only deselected scan inputs,
# so its value never matters there.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_in*]
}

# Decision loop: the order queue's output stage, the prefetched head records and the read engine's state
set loop_patterns {
  u_order_queue.stage_* u_order_queue.head_* u_order_queue.next_valid*
  u_read_engine.g_lane*u_prefetch.first* u_read_engine.g_lane*u_prefetch.second*
  u_read_engine.g_lane*u_prefetch.has_* u_read_engine.g_lane*u_prefetch.held*
  u_read_engine.g_lane*u_prefetch.read_slot*
  u_read_engine.read_pointer* u_read_engine.left* u_read_engine.more* u_read_engine.final_next*
  u_read_engine.finish* u_read_engine.free_ptr* u_read_engine.packet_* u_read_engine.rd_addr*
  u_read_engine.rd_empty* u_read_engine.release_count* u_read_engine.record_credit*
  u_read_engine.discard_set* u_read_engine.hold_set*
}

# Keep 100 ps of the loop's setup slack for the discard ECO while the layout is built.
# The ECO adds gates inside the loop on the frozen layout, so the flow sets LOOP_RESERVE and closes the loop registers
# against a larger setup uncertainty. Sign-off leaves it unset and times them at the plain 30 ps.
# Synthesis sets it too (Makefile), so that the loop's logic is built for the time that it has.
# The registers that match a pattern are taken from all_registers, which synthesis and the layout tools both know.
proc registers_matching {registers pattern} {
  set found {}
  foreach cell $registers {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}
set loop_reserve [sdc_setting LOOP_RESERVE 0]
if {$loop_reserve > 0} {
  set all_register_cells [all_registers -cells]
  set loop_clock_pins {}
  foreach pattern $loop_patterns {
    set registers [registers_matching $all_register_cells $pattern]
    if {[llength $registers] == 0} {
      error "cib.sdc: no decision loop register matches $pattern"
    }
    lappend loop_clock_pins {*}[get_pins -of_objects $registers -filter "is_clock == 1"]
  }
  set_clock_uncertainty -setup [expr {30 + $loop_reserve}] $loop_clock_pins

  # Close the paths that the discard and hold registers launch earlier still: the metal-only ECO puts its
  # cones, with the head records' flags from up to 230 um away, in front of them. The ECO's loop met
  # 0.909 ns on a base closed 330 ps early, and missed by 94 ps on one closed 250 ps early (run record 013).
  set discard_launch [concat [registers_matching $all_register_cells u_read_engine.discard_set*] \
    [registers_matching $all_register_cells u_read_engine.hold_set*]]
  set_max_delay [expr {$clk_period - 30 - [sdc_setting DISCARD_RESERVE 330]}] -from $discard_launch

  # Keep READ_DATA_RESERVE of the register block's read data for the ECO as well. Its rule adds a CONTROL
  # bit: the bit's read term goes in front of read_data[8] on spare gates, and the decode of its write loads
  # request_word. On release 1.4's base that cost 117 ps at SS, where the base kept 69 to 77 ps, and the ECO
  # missed by 40.1 ps (run record 014).
  set read_data_registers [registers_matching $all_register_cells u_control.u_registers.read_data*]
  if {[llength $read_data_registers] == 0} {
    error "cib.sdc: no register matches u_control.u_registers.read_data*"
  }
  set_clock_uncertainty -setup [expr {30 + [sdc_setting READ_DATA_RESERVE 150]}] \
    [get_pins -of_objects $read_data_registers -filter "is_clock == 1"]
}

# Port groups
set ingress_inputs [get_ports rx*]
set egress_inputs [get_ports {m_axis_pkt_tready m_axis_rec_tready}]
set egress_outputs [get_ports -filter "direction == output" m_axis_*]
set lite_inputs [get_ports -filter "direction == input" s_axil_*]
set lite_outputs [get_ports -filter "direction == output" s_axil_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 $egress_outputs
set_load 4 [get_ports scan_out*]
set_load 10 $lite_outputs

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set lite_outside [at_mean_arrival lite_clk]

# Ingress from the MAC
# The layout flow adds FLAT_INPUT_SHIFT to the core inputs' budgets: the amount by which the block's mean
# clock arrival, with the lanes' registers counted, is later than the top's own (flow/scripts/tree_constraints.tcl).
# Sign-off and the hand-off constraints leave it at 0.
set input_shift [sdc_setting FLAT_INPUT_SHIFT 0]
set ingress_budget [dict get {func 400 shift 4000} $mode]
set_input_delay {*}$core_outside -max [expr {$ingress_budget + $input_shift}] $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs

# Egress to the DMA engine
set egress_budget [dict get {func 450 shift 4000} $mode]
set_input_delay {*}$core_outside -max [expr {$egress_budget + $input_shift}] $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max $egress_budget $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# AXI4-Lite register port
set lite_budget [dict get {func 1100 shift 4000} $mode]
set_input_delay {*}$lite_outside -max $lite_budget $lite_inputs
set_input_delay {*}$lite_outside -min 0 $lite_inputs
set_output_delay {*}$lite_outside -max $lite_budget $lite_outputs
set_output_delay {*}$lite_outside -min 0 $lite_outputs

# Scan chains
# Chains 0 to 27 shift on clk (0 to 15 pass through the lanes) and chain 28 on lite_clk.
if {$mode eq "shift"} {
  set core_scan {}
  for {set chain 0} {$chain < 28} {incr chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set core_scan_inputs [get_ports -filter "direction == input" $core_scan]
  set core_scan_outputs [get_ports -filter "direction == output" $core_scan]
  set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
  set_input_delay {*}$core_outside -min 0 $core_scan_inputs
  set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
  set_output_delay {*}$core_outside -min 0 $core_scan_outputs
  set_input_delay {*}$lite_outside -max 4000 [get_ports {scan_in[28]}]
  set_input_delay {*}$lite_outside -min 0 [get_ports {scan_in[28]}]
  set_output_delay {*}$lite_outside -max 4000 [get_ports {scan_out[28]}]
  set_output_delay {*}$lite_outside -min 0 [get_ports {scan_out[28]}]
}

# Find the scan outputs that a chain drives. Until the chains are stitched they are tied low, or come
# from a lane view without chain arcs.
set chain_outputs {}
foreach port [get_ports scan_out*] {
  if {[llength [get_pins -quiet -filter "is_register_clock == 1" [get_fanin -to $port -flat -startpoints_only]]]} {
    lappend chain_outputs $port
  }
}

# Give the chain outputs a delay in functional mode and cut them there: the tester reads scan_out
# only while the chains shift. The lite_clk chain is referred to clk as well, since it is cut too.
if {$mode eq "func" && [llength $chain_outputs]} {
  set_output_delay {*}$core_outside -max 0 $chain_outputs
  set_output_delay {*}$core_outside -min 0 $chain_outputs
  set_false_path -to $chain_outputs
}

# Asynchronous resets
# rst_n and lite_rst_n each enter a two-flop synchronizer. Each pin is referred to its synchronizer's clock,
# and its path is bounded to that clock's functional period instead of a budget. Hold is left out, because
# the synchronizer, not the timer, settles the edge on which a change is taken.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock lite_clk [get_ports lite_rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports lite_rst_n]
set_false_path -hold -from [get_ports lite_rst_n]
