# Hand-off constraints

set level $::env(HANDOFF_LEVEL)
set handoff_mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_FILE)
puts "Hand-off constraints of $level in $handoff_mode mode at the $corner corner"

# Load the routed level at one corner, with the parasitics that are handed off
read_db $::env(HANDOFF_DB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)
source $::env(LAYOUT_COMMANDS_TCL)

# Read the constraints with the tree built, so that each budget is referred to a register clock pin
set ::env(SIGNOFF_MODE) $handoff_mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Write the constraints as the timer holds them
set effective $output.effective
write_sdc $effective
set file [open $effective]
set text [read $file]
close $file
file delete $effective

# Find the clock arrival at a reference pin, early and late
proc reference_arrival {clock pin} {
  set head "($clock ^) r "
  with_output_to_variable report [list report_arrival -digits 6 [get_pins $pin]]
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    puts "HANDOFF SDC FAIL: no rising arrival of $clock at $pin"
    exit 1
  }
  return [dict create min $early max $late]
}

# Find each output's worst path at both sides. An output delay with a reference pin is checked against that
# pin's clock arrival less the common clock path of the launching register, which a plain delay can only
# carry as a number for its worst path.
set output_checks [dict create]
foreach side {max min} {
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count [llength [all_outputs]]] {
    if {[$path_end is_output_delay]} {
      dict set output_checks [get_full_name [$path_end pin]],[get_name [$path_end target_clk]],$side \
        [expr {[sta::time_sta_ui [$path_end target_clk_delay]] + [sta::time_sta_ui [path_end_crpr $path_end]]}]
    }
  }
}

# Fold the clock arrival into every port delay with a reference pin. An input delay adds the late arrival
# at that pin to -max and the early one to -min. An output delay gives up the target clock delay of its
# worst path, or where no path is timed, the early arrival at -max and the late one at -min.
set delay_pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] ((?:-(?:min|max|rise|fall|add_delay) )*)-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
set arrivals [dict create]
set body {}
set folded 0
foreach line [split [string map [list "\\\n" "\\\x01"] $text] "\n"] {
  set line [string map [list "\\\x01" "\\\n"] $line]
  if {[regexp {^#} $line] && $body eq ""} {
    continue
  }
  if {![string match *-reference_pin* $line]} {
    lappend body $line
    continue
  }
  if {![regexp $delay_pattern $line -> command value clock flags pin port]} {
    puts "HANDOFF SDC FAIL: cannot fold the reference pin of: $line"
    exit 1
  }
  if {![dict exists $arrivals $clock,$pin]} {
    dict set arrivals $clock,$pin [reference_arrival $clock $pin]
  }
  set sides [lsearch -all -inline -regexp $flags {^-(min|max)$}]
  if {![llength $sides]} {
    set sides {-min -max}
  }
  set others [lsearch -all -inline -not -regexp $flags {^-(min|max)$}]
  foreach side $sides {
    set side [string range $side 1 end]
    if {$command eq "set_input_delay"} {
      set plain [expr {$value + [dict get $arrivals $clock,$pin $side]}]
    } elseif {[dict exists $output_checks $port,$clock,$side]} {
      set plain [expr {$value - [dict get $output_checks $port,$clock,$side]}]
    } else {
      set plain [expr {$value - [dict get $arrivals $clock,$pin [dict get {max min min max} $side]]}]
    }
    lappend body [format "%s %.4f -clock \[get_clocks {%s}\] -%s %s\[get_ports {%s}\]" $command $plain $clock $side \
      [expr {[llength $others] ? "[join $others] " : ""}] $port]
    incr folded
  }
}
if {$folded == 0} {
  puts "HANDOFF SDC FAIL: no port delay is referred to a register, so the clock tree was not seen"
  exit 1
}
puts "Folded the clock arrival into $folded port delays"

# Check that nothing is left for a helper to compute
set written [join $body "\n"]
if {[regexp -line {^\s*(source|proc)\s|env\(|\$::|-reference_pin} $written word]} {
  puts "HANDOFF SDC FAIL: the written constraints still hold \"$word\""
  exit 1
}

# Name the units, so that a session in other units warns
set time_unit [dict get {1e-12 ps 1e-09 ns} [format %.0e [sta::unit_scale time]]]
set load_unit [dict get {1e-15 fF 1e-12 pF} [format %.0e [sta::unit_scale capacitance]]]

# Write the file, its origin and reference pins first
set sdc_name [file join [file tail [file dirname $::env(HANDOFF_SDC)]] [file tail $::env(HANDOFF_SDC)]]
set file [open $output w]
puts $file "# $level constraints in $handoff_mode mode at the $corner corner, for the routed netlist"
puts $file "# Written by flow/scripts/handoff_sdc.tcl from $sdc_name and the routed $level."
puts $file "# Port delays count from the clock source. They hold the propagated clock arrival at the"
puts $file "# register nearest the mean arrival, at this corner, and an output's delay also holds the"
puts $file "# common clock path of its worst path:"
dict for {key times} $arrivals {
  lassign [split $key ,] clock pin
  puts $file [format "#   %s at %s, early %.4f, late %.4f" $clock $pin [dict get $times min] [dict get $times max]]
}
puts $file "# $sdc_name gives the reason for every case analysis and exception."
puts $file "set_units -time $time_unit -capacitance $load_unit"
puts $file $written
close $file
puts "Wrote $output"
