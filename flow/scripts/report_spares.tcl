# Spare cell report

source $::env(LAYOUT_COMMANDS_TCL)
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

# Count the spares by master and by use: a spare is in use once an input has left its tie cell
set counts [dict create]
set area 0.0
set used 0
set spares {}
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [$inst getMaster]
  dict incr counts [$master getName]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  lappend spares $name
  if {[$master isSequential]} {
    lappend flops $name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && $net ne "NULL" && ![string match spare_*_low [$net getName]]} {
      incr used
      break
    }
  }
}
if {[llength $spares] == 0} {
  utl::error FLW 977 "No spare cell in $::env(REPORT_DB)."
}

# Power of the spares at the corner loaded, with the clock toggling and the tied inputs still.
# The clock share adds the charge of the flops' clock pins, which the tree drives.
set report [open $::env(REPORT_FILE) w]
puts $report "Spare cells of $::env(REPORT_DB), [llength $spares] in all, $used in use"
puts $report ""
dict for {master count} $counts {
  puts $report [format "  %-26s %4d" $master $count]
}
set clock_period [get_property [get_clocks $::env(REPORT_CLOCK)] period]
set volts $::env(REPORT_VOLTS)
set leakage 0.0
set internal 0.0
foreach name $spares {
  lassign [sta::instance_power [sta::find_instance $name] [sta::cmd_corner]] inst_internal inst_switching inst_leakage
  set leakage [expr {$leakage + $inst_leakage}]
  if {$name in $flops} {
    set internal [expr {$internal + $inst_internal}]
  }
}
set pin_charge 0.0
foreach name $flops {
  set master [[[$block findInst $name] getMaster] getName]
  set lib_pin [lindex [get_lib_pins $master/CLK] 0]
  set pin_charge [expr {$pin_charge + [get_property $lib_pin capacitance]}]
}
set pin_power [expr {$pin_charge * 1e-15 * $volts * $volts / ($clock_period * 1e-12)}]
puts $report ""
puts $report [format "Area                          %8.2f um2" $area]
puts $report [format "Leakage                       %8.2f uW" [expr {$leakage * 1e6}]]
puts $report [format "Clock power of the flops      %8.2f uW (internal %.2f uW, clock pins %.1f fF, %.2f uW)" \
  [expr {($internal + $pin_power) * 1e6}] [expr {$internal * 1e6}] $pin_charge [expr {$pin_power * 1e6}]]
close $report
puts [read [open $::env(REPORT_FILE)]]
