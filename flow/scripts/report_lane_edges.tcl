# Top's share of the lane edge paths

read_db $::env(REPORT_DB)
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_COMMANDS_TCL)
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set mean [mean_clock_arrival clk]
set period [get_property [get_clocks clk] period]
puts [format "clk period %.1f ps, mean clock arrival at the registers %.1f ps" $period $mean]

# The arrival at a lane pin on the worst path through it, and that path's slack
proc worst_through {pin_pattern direction} {
  set lanes [get_cells u_lane*]
  set pins [get_pins -of_objects $lanes -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
  set chosen {}
  foreach pin $pins {
    if {[string match $pin_pattern [get_name $pin]]} {
      lappend chosen $pin
    }
  }
  if {[llength $chosen] == 0} {
    puts "LANE EDGE REPORT FAIL: no lane pin matches $pin_pattern"
    exit 2
  }
  set worst ""
  foreach pin $chosen {
    if {$direction eq "in"} {
      set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    } else {
      set paths [find_timing_paths -from $pin -path_delay max -group_path_count 1]
    }
    foreach path_end $paths {
      # Find the pin's own row in the path's report
      sta::redirect_string_begin
      if {$direction eq "in"} {
        report_checks -to $pin -path_delay max -format full -digits 2
      } else {
        report_checks -from $pin -path_delay max -format full -digits 2
      }
      set text [sta::redirect_string_end]
      set name [get_full_name $pin]
      set arrival ""
      foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s} $line -> delay time row_pin]} {
          if {$row_pin eq $name} {
            set arrival $time
          }
        }
      }
      if {$arrival eq ""} {
        puts "LANE EDGE REPORT FAIL: no row for $name in its path"
        exit 2
      }
      set slack [$path_end slack]
      set slack_ps [expr {$slack / 1e-12}]
      if {$worst eq "" || $slack_ps < [lindex $worst 2]} {
        set worst [list $name $arrival $slack_ps]
      }
    }
  }
  return $worst
}

puts [format "%-24s %-4s %-34s %9s %9s %9s %9s" group dir "worst pin" "slack" "top ps" "budget" "lane ps"]
set failed 0
foreach {group direction pattern budget} $::env(LANE_BUDGETS) {
  lassign [worst_through $pattern $direction] name arrival slack
  if {$direction eq "in"} {
    set top_part [expr {$arrival - $mean}]
  } else {
    set top_part [expr {$period + $mean - $arrival - $slack}]
  }
  puts [format "%-24s %-4s %-34s %9.1f %9.1f %9.1f %9.1f" $group $direction $name $slack $top_part $budget \
    [expr {$period - $top_part}]]
  if {$top_part > $budget} {
    incr failed
  }
}
if {$failed} {
  puts "LANE EDGES: $failed groups take more than their budget"
} else {
  puts "LANE EDGES: every group within its budget"
}
