# Decision loop report

read_db $::env(REPORT_DB)
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_COMMANDS_TCL)

# Read the sign-off parasitics where given, else extract the routed wires
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Collect the loop registers that the constraints name
set loop {}
foreach pattern $::loop_patterns {
  set found [get_cells -quiet $pattern -filter "is_sequential == 1"]
  puts "Loop registers $pattern: [llength $found]"
  lappend loop {*}$found
}
puts "Loop registers in all: [llength $loop]"
if {[llength $loop] == 0} {
  puts "LOOP REPORT FAIL: no loop register found"
  exit 2
}

# Report the group at this corner
set unit 1e-12
set paths [find_timing_paths -from $loop -to $loop -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "LOOP REPORT FAIL: no path inside the loop"
  exit 2
}
set slack [[lindex $paths 0] slack]
puts [format "Loop worst setup slack %.1f ps" [expr {$slack / $unit}]]
report_checks -from $loop -to $loop -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -from $loop -to $loop -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded -digits 1

# Report the worst paths of the level for comparison
puts "---- Worst paths of the level"
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1

# Judge the loop against its margin where one is asked for
if {[info exists ::env(LOOP_MARGIN)] && $::env(LOOP_MARGIN) ne ""} {
  set margin [expr {$::env(LOOP_MARGIN) * $unit}]
  if {$slack < $margin} {
    puts [format "LOOP MARGIN FAIL: worst loop slack %.1f ps is under %s ps" [expr {$slack / $unit}] $::env(LOOP_MARGIN)]
    exit 1
  }
  puts [format "LOOP MARGIN PASS: worst loop slack %.1f ps, at least %s ps" [expr {$slack / $unit}] $::env(LOOP_MARGIN)]
}
