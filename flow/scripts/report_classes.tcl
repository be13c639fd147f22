# Late endpoints by class of path

read_db $::env(REPORT_DB)
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_COMMANDS_TCL)
if {$::env(REPORT_PARASITICS) eq "extract"} {
  extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set limit [expr {[info exists ::env(CLASS_LIMIT)] ? $::env(CLASS_LIMIT) : 100}]
set most [expr {[info exists ::env(CLASS_PATHS)] ? $::env(CLASS_PATHS) : 20000}]

# The decision loop's registers, as the constraints name them
set loop_names [dict create]
if {![info exists ::loop_patterns]} {
  set ::loop_patterns {}
}
foreach pattern $::loop_patterns {
  foreach cell [get_cells -quiet $pattern -filter "is_sequential == 1"] {
    dict set loop_names [get_full_name $cell] 1
  }
}
if {[llength $::loop_patterns] && [dict size $loop_names] == 0} {
  puts "CLASS REPORT FAIL: no decision loop register found"
  exit 2
}

# The class of a path from its start and end instance or port names
proc path_class {start end loop_names} {
  # A level without a loop is the lane: its ports or its own paths
  if {[dict size $loop_names] == 0} {
    if {![string match */* $start] && [get_ports -quiet $start] ne ""} {
      return "lane ports"
    }
    if {[get_ports -quiet $end] ne ""} {
      return "lane ports"
    }
    return "lane's own paths"
  }
  set start_loop [dict exists $loop_names $start]
  set end_loop [dict exists $loop_names $end]
  if {$start_loop && $end_loop} {
    return "decision loop"
  }
  if {[regexp {^u_lane\d$} $start] || [regexp {^u_lane\d$} $end]} {
    return "lane ports"
  }
  if {[regexp {^u_(registers|control|axil|reset)} $start] || [regexp {^u_(registers|control|axil|reset)} $end]
      || [regexp {^s_axil} $start] || [regexp {^s_axil} $end]} {
    return "register block and lite_clk"
  }
  if {[regexp {^u_order_queue} $end] || [regexp {^u_order_queue} $start]} {
    return "order queue"
  }
  if {$start_loop || $end_loop} {
    return "into or out of the loop"
  }
  if {[regexp {^u_(crossbar|output_stage|egress|stream_fifo|pkt_fifo|rec_fifo)} $end]
      || [regexp {^u_(crossbar|output_stage)} $start] || [regexp {^m_axis} $end]} {
    return "crossbar, output stages, egress FIFO"
  }
  if {[regexp {^(rx|m_axis)} $start] || [regexp {^(rx|m_axis)} $end]} {
    return "core ports"
  }
  return "other"
}

# One report of every endpoint under the limit, read back line by line
sta::redirect_string_begin
report_checks -path_delay max -group_path_count $most -endpoint_path_count 1 -slack_max $limit \
  -format full -fields {input_pin} -digits 2
set text [sta::redirect_string_end]

set classes [dict create]
set start ""
set end ""
set in_data 0
set paths 0
set cell_delay 0.0
set wire_delay 0.0
set previous ""
foreach line [split $text \n] {
  if {[regexp {^Startpoint: (\S+)} $line -> name]} {
    set start [regsub {/[^/]+$} $name {}]
    set in_data 0
    set cell_delay 0.0
    set wire_delay 0.0
    set stages [dict create L 0 R 0 SL 0 other 0]
    continue
  }
  if {[regexp {^Endpoint: (\S+)} $line -> name]} {
    set end [regsub {/[^/]+$} $name {}]
    continue
  }
  # The data path starts at the launching register's clock pin, after the clock's own rows
  if {!$in_data && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
    if {[regexp {^(clock|data)} $pin]} {
      continue
    }
    set in_data 1
    set previous [regsub {/[^/]+$} $pin {}]
    continue
  }
  if {$in_data && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
    # With input pins listed, a row on the instance of the row before is that cell's delay,
    # and a row on another instance (or a port) the wire's delay to it
    set instance [regsub {/[^/]+$} $pin {}]
    if {$instance eq $previous} {
      set cell_delay [expr {$cell_delay + $delay}]
      if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
        dict incr stages $vt
      } else {
        dict incr stages other
      }
    } else {
      set wire_delay [expr {$wire_delay + $delay}]
    }
    set previous $instance
    continue
  }
  if {$in_data && [regexp {data arrival time} $line]} {
    set in_data 0
    continue
  }
  if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
    if {$start eq "" || $end eq ""} {
      puts "CLASS REPORT FAIL: a path without start or end"
      exit 2
    }
    incr paths
    set class [path_class $start $end $loop_names]
    if {![dict exists $classes $class]} {
      dict set classes $class [dict create under0 0 underlimit 0 worst 1e9 cell 0.0 wire 0.0 start "" end ""]
    }
    set entry [dict get $classes $class]
    dict incr entry underlimit
    if {$slack < 0} {
      dict incr entry under0
    }
    if {$slack < [dict get $entry worst]} {
      dict set entry worst $slack
      dict set entry start $start
      dict set entry end $end
      dict set entry worst_cell $cell_delay
      dict set entry worst_wire $wire_delay
      dict set entry worst_stages $stages
    }
    dict set entry cell [expr {[dict get $entry cell] + $cell_delay}]
    dict set entry wire [expr {[dict get $entry wire] + $wire_delay}]
    dict set classes $class $entry
    set start ""
    set end ""
  }
}
if {$paths == 0 && [string length $text] > 0 && ![regexp {No paths found} $text]} {
  puts "CLASS REPORT FAIL: no path read from the report"
  exit 2
}

puts [format "Setup endpoints under %s ps at this corner, mode func: %d" $limit $paths]
puts [format "%-40s %7s %7s %9s %9s %9s %7s  %s" class "<0" "<limit" "worst ps" "cell ps" "wire ps" "cell %" "worst path"]
dict for {class entry} $classes {
  set cell [dict get $entry cell]
  set wire [dict get $entry wire]
  set share [expr {$cell + $wire > 0 ? 100.0 * $cell / ($cell + $wire) : 0}]
  set stages [dict get $entry worst_stages]
  puts [format "%-40s %7d %7d %9.1f %9.1f %9.1f %7.1f  %s -> %s (cells %.1f, wires %.1f; stages LVT %d, RVT %d, SLVT %d, other %d)" \
    $class [dict get $entry under0] [dict get $entry underlimit] [dict get $entry worst] \
    [expr {$cell / [dict get $entry underlimit]}] [expr {$wire / [dict get $entry underlimit]}] $share \
    [dict get $entry start] [dict get $entry end] [dict get $entry worst_cell] [dict get $entry worst_wire] \
    [dict get $stages L] [dict get $stages R] [dict get $stages SL] [dict get $stages other]]
}
puts "(cell ps and wire ps: mean over the class's worst paths to each endpoint)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
