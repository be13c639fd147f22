# Constraints of the built tree

# Time the built tree: the port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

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
