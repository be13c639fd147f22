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

# Map of the spares' reach: for each unit of the top, the largest and the mean distance from its cells
# to the nearest free spare of each function. The cells take their units as the pictures give them
# (picture_units.tcl): by name where synthesis kept a unit's prefix, else by the units of the named
# cells in their fan-out and fan-in. Port and scan buffers, the clock tree and the cells that link to
# no unit are the top glue. Lanes, macros, fill, taps and the spares themselves are left out.
# Distances are Manhattan, between cell centers, as the ECO measures them.
source [file join [file dirname [info script]] picture_units.tcl]
set unit_names {u_order_queue "order queue" u_read_engine "read engine" u_crossbar crossbar
  u_egress_fifo "egress FIFO" u_control "register block" glue "top glue"}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free spares by function, the master's name without its threshold voltage. A spare is free while
# every input but the clock and scan pins stays on its cluster's tie net.
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [$inst getMaster] eq "NULL"
      || ![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> function]
      || [string match TIE* $function]} {
    continue
  }
  set in_use 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && $net ne "NULL"
        && ![string match spare_*_low [$net getName]]} {
      set in_use 1
    }
  }
  if {!$in_use} {
    dict lappend free $function {*}[center_of $inst]
  }
}
set functions [lsort -dictionary [dict keys $free]]
set buffers [lsearch -all -inline -regexp $functions {^BUF}]
set columns $functions
if {[llength $buffers] > 1} {
  lappend columns "any BUF"
  dict set free "any BUF" [concat {*}[lmap function $buffers {dict get $free $function}]]
}

# The cells of each unit and their distances
set reach [expr {[info exists ::env(REPORT_REACH)] ? $::env(REPORT_REACH) : 15}]
set cells [dict create]
set glue_kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]
      || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  set kind $cell_unit([$inst getId])
  if {[string match spare* $kind] || $kind eq "lane"} {
    continue
  }
  if {![dict exists $unit_names $kind]} {
    dict incr glue_kinds $kind
    set kind glue
  }
  dict lappend cells $kind {*}[center_of $inst]
}
set map [dict create]
dict for {unit points} $cells {
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
  }
  dict set map $unit extent [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  foreach function $columns {
    set spare_points [dict get $free $function]
    set largest 0
    set sum 0.0
    set beyond 0
    foreach {x y} $points {
      set best -1
      foreach {sx sy} $spare_points {
        set gap [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$best < 0 || $gap < $best} {
          set best $gap
        }
      }
      if {$best > $largest} {
        set largest $best
      }
      set sum [expr {$sum + $best}]
      if {$best > $reach * $dbu} {
        incr beyond
      }
    }
    set count [expr {[llength $points] / 2}]
    dict set map $unit $function [list [expr {$largest / double($dbu)}] [expr {$sum / $count / $dbu}] \
      [expr {100.0 * $beyond / $count}]]
  }
}

puts $report ""
puts $report "Distance from each unit's cells to the nearest free spare of each function, in um (largest / mean)"
puts $report "[llength $functions] functions with free spares; cells by unit as in the pictures; the ECO's buffer reach is $reach um"
puts $report "Top glue: [join [lmap {kind count} $glue_kinds {format "%d %s" $count [dict get {port "port buffers" scan "scan buffers" clock "clock tree cells" none "cells linked to no unit"} $kind]}] {, }]"
puts $report ""
set header [format "%-15s %6s" unit cells]
foreach function $columns {
  append header [format " %13s" $function]
}
puts $report $header
foreach {unit label} $unit_names {
  if {![dict exists $cells $unit]} {
    continue
  }
  set line [format "%-15s %6d" $label [expr {[llength [dict get $cells $unit]] / 2}]]
  foreach function $columns {
    lassign [dict get $map $unit $function] largest mean
    append line [format " %13s" [format "%.1f / %.1f" $largest $mean]]
  }
  puts $report $line
}
puts $report ""
puts $report "Share of each unit's cells farther than $reach um from the nearest free spare of the function, in %"
puts $report ""
set header [format "%-15s %6s" unit cells]
foreach function $columns {
  append header [format " %8s" $function]
}
puts $report $header
foreach {unit label} $unit_names {
  if {![dict exists $cells $unit]} {
    continue
  }
  set line [format "%-15s %6d" $label [expr {[llength [dict get $cells $unit]] / 2}]]
  foreach function $columns {
    append line [format " %8.1f" [lindex [dict get $map $unit $function] 2]]
  }
  puts $report $line
}
puts $report ""
puts $report "Extent of each unit's cell centers, in um"
foreach {unit label} $unit_names {
  if {[dict exists $map $unit extent]} {
    lassign [dict get $map $unit extent] x_low x_high y_low y_high
    puts $report [format "  %-15s x %6.1f to %6.1f, y %6.1f to %6.1f" $label [expr {$x_low / double($dbu)}] \
      [expr {$x_high / double($dbu)}] [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}]]
  }
}
puts $report ""
puts $report "Free spares by function"
foreach function $functions {
  puts $report [format "  %-10s %4d" $function [expr {[llength [dict get $free $function]] / 2}]]
}
close $report
puts [read [open $::env(REPORT_FILE)]]
