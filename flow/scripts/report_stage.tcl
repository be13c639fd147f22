# Stage report at one corner

read_db $::env(REPORT_DB)
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_COMMANDS_TCL)

# Extract routed wires, estimate the rest
if {$::env(REPORT_PARASITICS) eq "extract"} {
  extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Time a built tree from the registers' mean arrival
if {$::env(REPORT_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
if {$::env(REPORT_TREE_BUILT)} {
  set_propagated_clock [all_clocks]
}

puts "Level $::env(REPORT_LEVEL), stage $::env(REPORT_STAGE), $::env(REPORT_CORNER) corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
if {$::env(REPORT_TREE_BUILT)} {
  report_clock_latency -digits 1
  report_clock_skew -digits 1
}
report_checks -path_delay max -group_path_count 5 -format summary -digits 1
report_checks -path_delay min -group_path_count 5 -format summary -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Count cells by kind
set block [ord::get_db_block]
set counts [dict create standard 0 flop 0 buffer 0 filler 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts filler
    continue
  }
  dict incr counts standard
  if {[regexp {^(SDF|DFF)} $name]} {
    dict incr counts flop
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffer
  }
}
puts "Cells: [dict get $counts standard] standard cells ([dict get $counts flop] flops,\
[dict get $counts buffer] buffers), [dict get $counts filler] taps and fillers"

# Quote the router's last figures: global route overflow, detailed route violations
set figures [dict create]
foreach name $::env(REPORT_ROUTE_LOGS) {
  if {![file exists $name]} {
    continue
  }
  set log [open $name]
  foreach line [split [read $log] \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+(\d+) / +(\d+) / +(\d+)} $line -> horizontal vertical total]} {
      dict set figures overflow "global route overflow $total (worst gcell edge: $horizontal horizontal, $vertical vertical)"
    } elseif {[regexp {Number of violations = (\d+)} $line -> count]} {
      dict set figures violations "detailed route violations $count"
    }
  }
  close $log
}
dict for {kind text} $figures {
  puts "Router: $text"
}
