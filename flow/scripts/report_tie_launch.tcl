# Discard and hold launched by registers

read_db $::env(REPORT_DB)
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Replace each tie cell of the read engine by a flop at its place, clocked from the leaf of a loop register.
# The scratch database is never written back, so the tie nets keep their routed parasitics.
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set leaf_net [[[$block findInst {u_read_engine.more$_DFFE_PP_}] findITerm CLK] getNet]
if {$leaf_net eq "NULL" || $leaf_net eq ""} {
  puts "TIE LAUNCH FAIL: no clock leaf at u_read_engine.more"
  exit 2
}
set launch {}
foreach tie_name {u_read_engine.u_discard_tie.u_tie u_read_engine.u_hold_tie.u_tie} {
  set tie [$block findInst $tie_name]
  if {$tie eq "NULL" || $tie eq ""} {
    puts "TIE LAUNCH FAIL: no $tie_name"
    exit 2
  }
  set output [lindex [lsearch -all -inline -not [lmap term [$tie getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] ""] 0]
  set net [$output getNet]
  set loads [expr {[llength [$net getITerms]] - 1}]
  $output disconnect
  set flop [odb::dbInst_create $block $flop_master "${tie_name}_launch"]
  $flop setLocation {*}[$tie getLocation]
  $flop setPlacementStatus PLACED
  [$flop findITerm CLK] connect $leaf_net
  [$flop findITerm QN] connect $net
  puts "Launch [$net getName] from [$flop getName], $loads loads"
  lappend launch [$flop getName]
}

# Read the sign-off parasitics and time the top as in func mode
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_pins -of_objects [get_cells $launch] -filter "lib_pin_name == SE"]

# Report the paths that the flops launch, and the worst of the level
set unit 1e-12
foreach flop $launch {
  set paths [find_timing_paths -from [get_cells $flop] -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "TIE LAUNCH FAIL: $flop launches no constrained path"
    exit 2
  }
  puts [format "From %s: worst setup slack %.1f ps, endpoints reached %d" $flop \
    [expr {[[lindex $paths 0] slack] / $unit}] \
    [llength [find_timing_paths -from [get_cells $flop] -path_delay max -group_path_count 100000 -endpoint_path_count 1]]]
  report_checks -from [get_cells $flop] -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}
report_checks -from [get_cells $launch] -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded -digits 1
puts "---- Worst paths of the level with the flops in place"
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
