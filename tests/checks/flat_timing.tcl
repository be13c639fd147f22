# Flat timing across the hierarchy

# Stop on a missing input, so that a check that can't run fails
proc input_file {name} {
  if {![file readable $name]} {
    puts "FLAT TIMING FAIL: cannot read $name"
    exit 2
  }
  return $name
}

# Load the router's own procedures
source $::env(LAYOUT_COMMANDS_TCL)

set top $::env(FLAT_TOP)
# The SDC is read at global level and sets a variable mode of its own, so the mode is kept under another name
set flat_mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set instances $::env(FLAT_INSTANCES)
puts "Flat timing of $top in mode $flat_mode at the $corner corner, with [llength $instances] partitions: $instances"

# Read the corner's libraries, then the netlists of every level
foreach lib $::env(FLAT_LIBS) {
  read_liberty [input_file $lib]
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog [input_file $netlist]
}
if {![link_for_timing $top 1]} {
  puts "FLAT TIMING FAIL: $top does not link, a cell is in no library or netlist"
  exit 2
}

# Check that every partition is linked to its netlist rather than to a view
set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^([^/]+)/} $name -> prefix] && $prefix in $instances} {
    dict incr counts $prefix
  }
}
foreach instance $instances {
  if {![dict exists $counts $instance]} {
    puts "FLAT TIMING FAIL: partition $instance has no cells after linking"
    exit 2
  }
  puts "Partition $instance: [dict get $counts $instance] cells"
}
puts "Linked [llength [$block getInsts]] cells in all"

# Read each level's parasitics, the partition's once for every instance
read_spef [input_file $::env(FLAT_TOP_SPEF)]
foreach instance $instances {
  read_spef -path $instance [input_file $::env(FLAT_PARTITION_SPEF)]
}

# Count the loaded nets left without parasitics. Unused outputs, such as a full adder's carry, count for nothing.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}
puts "Loaded nets without parasitics: [llength $unannotated] [lrange $unannotated 0 4]"

# Read the top constraints with the tree built, so that budgets count from the mean arrival
set ::env(SIGNOFF_MODE) $flat_mode
set ::clock_tree_built 1
read_sdc [input_file $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]

# Report the whole design
puts "---- Whole design"
set unit 1e-12
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
puts [format "Setup worst slack %.1f ps, TNS %.1f ps" [expr {$setup_slack / $unit}] [expr {$setup_tns / $unit}]]
puts [format "Hold worst slack %.1f ps, TNS %.1f ps" [expr {$hold_slack / $unit}] [expr {$hold_tns / $unit}]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Split the registers and ports by level
set level_cells [dict create]
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  set level top
  if {[regexp {^([^/]+)/} $name -> prefix] && $prefix in $instances} {
    set level $prefix
  }
  dict lappend level_cells $level $register
}
foreach level [dict keys $level_cells] {
  puts "Registers in $level: [llength [dict get $level_cells $level]]"
}
set top_starts [concat [dict get $level_cells top] [all_inputs]]
set top_ends [concat [dict get $level_cells top] [all_outputs]]

# Report the worst paths that cross each partition's edge, in and out
set edge_slacks [dict create]
set missing {}
foreach instance $instances {
  set inside [dict get $level_cells $instance]
  set outside {}
  dict for {level cells} $level_cells {
    if {$level ne $instance} {
      lappend outside {*}$cells
    }
  }
  set from_outside [concat $outside [all_inputs]]
  set to_outside [concat $outside [all_outputs]]
  set figures {}
  foreach {direction from to} [list in $from_outside $inside out $inside $to_outside] {
    foreach {delay kind} {max setup min hold} {
      set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        puts "Edge $instance $direction $kind: no constrained path"
        lappend missing "$instance $direction $kind"
        lappend figures "$direction $kind none"
        continue
      }
      set path [lindex $paths 0]
      set slack [$path slack]
      puts [format "Edge %s %s %s: slack %.1f ps, %s to %s" $instance $direction $kind [expr {$slack / $unit}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      lappend figures [format "%s %s %.1f ps" $direction $kind [expr {$slack / $unit}]]
      dict lappend edge_slacks $kind $slack
    }
  }
  puts "Lane edges $instance: [join $figures {, }]"
}

# Show the worst crossing path in full, of every partition together
set inside {}
foreach instance $instances {
  lappend inside {*}[dict get $level_cells $instance]
}
puts "---- Worst setup path across a partition edge"
report_checks -from $top_starts -to $inside -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded
report_checks -from $inside -to $top_ends -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded
puts "---- Worst hold path across a partition edge"
report_checks -from $top_starts -to $inside -path_delay min -format full_clock_expanded
report_checks -from $inside -to $top_ends -path_delay min -format full_clock_expanded

# Judge
set edge_setup [expr {[dict exists $edge_slacks setup] ? [tcl::mathfunc::min {*}[dict get $edge_slacks setup]] : 0}]
set edge_hold [expr {[dict exists $edge_slacks hold] ? [tcl::mathfunc::min {*}[dict get $edge_slacks hold]] : 0}]
set summary [format "%s %s %s: setup slack %.1f ps, TNS %.1f ps, hold slack %.1f ps, lane edges setup %.1f ps, hold %.1f ps" \
  $top $flat_mode $corner [expr {$setup_slack / $unit}] [expr {$setup_tns / $unit}] [expr {$hold_slack / $unit}] \
  [expr {$edge_setup / $unit}] [expr {$edge_hold / $unit}]]

# Fail where a figure is missing. The timer gives a huge slack when it finds no constrained path at all.
if {$setup_slack > 1e-6 || $hold_slack > 1e-6} {
  puts "FLAT TIMING FAIL: $top $flat_mode $corner: the design has no constrained setup or hold path"
  exit 1
}
if {[llength $missing]} {
  puts "FLAT TIMING FAIL: $top $flat_mode $corner: [llength $missing] lane edges have no constrained path: [join $missing {, }]"
  exit 1
}
if {[llength $unannotated]} {
  puts "FLAT TIMING FAIL: $summary, and [llength $unannotated] loaded nets have no parasitics"
  exit 1
}
if {$setup_slack < 0 || $hold_slack < 0} {
  puts "FLAT TIMING FAIL: $summary"
  exit 1
}
puts "FLAT TIMING PASS: $summary"
