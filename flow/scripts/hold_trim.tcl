# Hold buffers taken off late paths

set ::trim_block [ord::get_db_block]
extract_for_timing $::env(RCX_RULES)

# The delay of an instance's arc from its input A to its output Y, in ps: the largest at any corner
# loaded, or with HOLD_TRIM_DELAY at min, that of the worst hold path, by which removal lowers hold
proc trim_buffer_delay {name} {
  set path_delay max
  if {[info exists ::env(HOLD_TRIM_DELAY)]} {
    set path_delay $::env(HOLD_TRIM_DELAY)
  }
  set worst 0.0
  foreach pin [list "$name/A" "$name/Y"] {
    if {[get_pins -quiet $pin] eq ""} {
      return ""
    }
  }
  sta::redirect_string_begin
  report_checks -through [get_pins "$name/Y"] -path_delay $path_delay -format full -digits 3
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s} $line -> delay time pin]} {
      if {$pin eq "$name/Y" && $delay > $worst} {
        set worst $delay
      }
    }
  }
  return $worst
}

proc trim_hold_buffers {margin guard most} {
  set block $::trim_block
  set removed {}
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count $most \
    -endpoint_path_count 1 -sort_by_slack]
  set path_count [llength $paths]

  # The hold buffers on the paths, in order of the paths' slack, before any is removed
  set candidates {}
  set seen [dict create]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set sta_inst [$pin instance]
      if {$sta_inst eq "" || $sta_inst eq "NULL"} {
        continue
      }
      set name [get_full_name $sta_inst]
      if {![dict exists $seen $name] && [string match hold* $name]} {
        dict set seen $name 1
        lappend candidates $name
      }
    }
  }

  # Each in turn, timed after the removals before it
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set delay [trim_buffer_delay $name]
    if {$delay eq ""} {
      continue
    }
    set hold [get_property [get_pins "$name/Y"] slack_min]
    if {![string is double -strict $hold] || $hold - $delay < $guard} {
      continue
    }
    foreach net [list $input $output] {
      $net setDoNotTouch 0
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      # A load held at its size (the head record flags) may still move to the buffer's input net
      set load [$iterm getInst]
      set untouchable [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $untouchable
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend removed [format "%s (%.1f ps, hold %.1f ps)" $name $delay $hold]
  }
  utl::info FLW 963 "Removed [llength $removed] of [llength $candidates] hold buffers on $path_count paths under $margin ps: [join $removed {, }]"
}

trim_hold_buffers $::env(HOLD_TRIM_MARGIN) $::env(HOLD_TRIM_GUARD) $::env(HOLD_TRIM_PATHS)
