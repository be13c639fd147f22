# Lane partition constraints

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
  error "cib_lane.sdc: unknown mode $mode"
}

# Set TIMING_MODEL to 1 to write the lane's timing view. The driving cells are then left out, because the
# view would count the clock port's driver into every arc, and the scan ports are neither held nor cut,
# so that the view keeps the chain arcs that the top times in shift mode.
set timing_model [sdc_setting TIMING_MODEL 0]

# Speed grade: the core clock's period in ps as clk_period. The file lies in constraints/ under the project's root,
# which is the working folder of sign-off; the build names it in CIB_PERIOD_FILE.
source [sdc_setting CIB_PERIOD_FILE constraints/period.tcl]

# Clock
create_clock -name clk -period [dict get [list func $clk_period shift 10000] $mode] [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the register files twice as much, since their Liberty is typical only
set typical_only [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Hold scan_en at 0 in functional mode and at 1 while the chains shift.
# The tester changes it only with the clocks stopped, so its own edges are not timed.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# Hold scan_in at 0 in functional mode. With scan_en at 0 it reaches only deselected scan inputs,
# so its value never matters there.
if {$mode eq "func" && !$timing_model} {
  set_case_analysis 0 [get_ports scan_in*]
}

# Port groups
set west_inputs [get_ports {rx_valid rx_data* rx_ctrl*}]
set east_inputs [get_ports {rst cfg_enable cfg_inject cfg_inject_double rec_credit* rd_valid rd_empty rd_addr* free_ptr* release_count*}]
set east_outputs [get_ports {ord_start ev_* rec_valid rec_data* rd_data_valid rd_data* rd_fatal}]

# Drivers and loads
if {!$timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress, west edge
set_input_delay {*}$outside -max [dict get {func 500 shift 5000} $mode] $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# Top registers, east edge
set east_budget [dict get {func 600 shift 5000} $mode]
set_input_delay {*}$outside -max $east_budget $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max $east_budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Scan chains
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 [get_ports scan_in*]
  set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
}

# Find the scan outputs that a chain drives. They stay tied low until the chains are stitched.
set chain_outputs {}
foreach port [get_ports scan_out*] {
  if {[llength [get_pins -quiet -filter "is_register_clock == 1" [get_fanin -to $port -flat -startpoints_only]]]} {
    lappend chain_outputs $port
  }
}

# Give the chain outputs a delay in functional mode and cut them there: the tester reads scan_out
# only while the chains shift.
if {$mode eq "func" && !$timing_model && [llength $chain_outputs]} {
  set_output_delay {*}$outside -max 0 $chain_outputs
  set_output_delay {*}$outside -min 0 $chain_outputs
  set_false_path -to $chain_outputs
}
