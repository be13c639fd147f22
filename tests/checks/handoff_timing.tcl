# Hand-off timing figures

# Stop on a missing input, so that a check that can't run fails
proc input_file {name} {
  if {![file readable $name]} {
    puts "HANDOFF TIMING FAIL: cannot read $name"
    exit 2
  }
  return $name
}

# Load the router's own procedures
source $::env(LAYOUT_COMMANDS_TCL)

set top $::env(CHECK_TOP)
set check_mode $::env(CHECK_MODE)
set sdc [input_file $::env(CHECK_SDC)]
set project [expr {[info exists ::env(CHECK_PROJECT_SDC)] && $::env(CHECK_PROJECT_SDC)}]
puts "Timing $top in $check_mode mode with [expr {$project ? "the project's constraints" : "the hand-off constraints"}] $sdc"

# Read the hand-off netlist and parasitics at one corner
foreach lib $::env(CHECK_LIBS) {
  read_liberty [input_file $lib]
}
read_verilog [input_file $::env(CHECK_NETLIST)]
if {![link_for_timing $top]} {
  puts "HANDOFF TIMING FAIL: $top does not link"
  exit 2
}
read_spef [input_file $::env(CHECK_SPEF)]

# Read the constraints. Only the project's need the mode and the built tree set beforehand.
if {$project} {
  set ::env(SIGNOFF_MODE) $check_mode
  set ::clock_tree_built 1
}
read_sdc $sdc

# Stop where a clock is left ideal, since the netlist is routed
set ideal {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}
if {[llength [all_clocks]] == 0 || [llength $ideal]} {
  puts "HANDOFF TIMING FAIL: $top has [llength [all_clocks]] clocks, and [llength $ideal] are left ideal: [join $ideal {, }]"
  exit 1
}

# Report the worst paths
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay max -format end -group_path_count 3 -digits 4
report_checks -path_delay min -format end -group_path_count 3 -digits 4

# Stop where nothing is constrained. The timer then gives a huge slack, which both sessions would share.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack > 1e-6 || $hold_slack > 1e-6} {
  puts "HANDOFF TIMING FAIL: $top has no constrained setup or hold path"
  exit 1
}

# Write the worst slack of the design and of every port, in ps
set unit 1e-12
set file [open $::env(CHECK_FIGURES) w]
puts $file [format "setup %.4f" [expr {$setup_slack / $unit}]]
puts $file [format "hold %.4f" [expr {$hold_slack / $unit}]]
set ports [concat [all_inputs] [all_outputs]]
foreach port $ports {
  puts $file "port [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
close $file
puts "Wrote the worst slack of the design and of [llength $ports] ports to $::env(CHECK_FIGURES)"
