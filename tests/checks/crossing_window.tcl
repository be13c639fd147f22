# Window for the arrival of lite_clk at its pin against clk at its pin, from the sign-off timing of one mode and corner.
#
# The constraints create both clocks at their ports with waveforms from 0, so sign-off times the paths between them
# with the two clocks aligned at the pins. An offset d of lite_clk (positive: late) moves every such path's slack by d:
#   lite_clk to clk: setup slack - d, hold slack + d
#   clk to lite_clk: setup slack + d, hold slack - d
# so lite_clk may arrive early by at most min(hold lite_clk to clk, setup clk to lite_clk)
# and late by at most min(setup lite_clk to clk, hold clk to lite_clk).
#
# The session loads what the sign-off run of the same mode and corner loaded: its Liberty list, its layout database and
# its parasitics and its SDC files with its variables, all named in that run's timing script. The worst setup and hold
# of the whole session must equal the run's own worst figures, which shows that both timed the same thing. The window
# is then timed at both ends, with lite_clk moved by a source latency, where the worst crossing slack must be 0.
#
# Environment: WINDOW_SIGNOFF (a sign-off output folder, such as build/signoff/cib), WINDOW_MODE, WINDOW_CORNER,
# WINDOW_NAME (the label printed); optional WINDOW_EXTRA_SDC, sourced after the run's SDC (for the bad-input case).

proc window_fail {message} {
  puts "CROSSING WINDOW FAIL: $message"
  exit 2
}

foreach name {WINDOW_SIGNOFF WINDOW_MODE WINDOW_CORNER WINDOW_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    window_fail "$name is not set"
  }
}
set window_label $::env(WINDOW_NAME)
set window_here [file normalize $::env(WINDOW_SIGNOFF)/timing/$::env(WINDOW_MODE)/$::env(WINDOW_CORNER)]
set window_script $window_here/sta.tcl
set window_facts $window_here/sta.tsv
foreach file [list $window_script $window_facts] {
  if {![file readable $file]} {
    window_fail "$window_label: cannot read $file"
  }
}

# The run's inputs, as its timing script names them
set handle [open $window_script]
set text [read $handle]
close $handle
foreach {key pattern} {
  libs {\nset ::so::libs (\[list [^\n]*\])\n}
  odb {\nset ::so::odb ("[^"\n]*")\n}
  spef {\nset ::so::spef ("[^"\n]*")\n}
  vars {\nset ::so::vars (\[list [^\n]*\])\n}
  sdc {\nset ::so::sdc (\[list [^\n]*\])\n}
  root {\nset ::so::root ("[^"\n]*")\n}
} {
  if {![regexp $pattern $text -> value]} {
    window_fail "$window_label: $window_script names no $key"
  }
  # A [list ...] is evaluated, a quoted path taken as one word
  set run($key) [expr {[string index $value 0] eq "\"" ? [lindex $value 0] : [subst $value]}]
}
if {[llength $run(libs)] == 0 || $run(spef) eq "" || [llength $run(sdc)] == 0} {
  window_fail "$window_label: the run names no Liberty, parasitics or SDC"
}

# The run's own worst setup and hold
set worst [dict create]
set handle [open $window_facts]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "worst"} {
    dict set worst [lindex $fields 1] [expr {[lindex $fields 2] * 1000.0}]
  }
}
close $handle
foreach side {max min} {
  if {![dict exists $worst $side]} {
    window_fail "$window_label: $window_facts gives no worst $side slack"
  }
}

# Load the same design, parasitics and constraints
suppress_message STA 1212
foreach lib $run(libs) {
  read_liberty $lib
}
read_db $run(odb)
set divider [lindex [exec grep -m1 DIVIDER $run(spef)] 1]
sta::set_path_divider $divider
read_spef $run(spef)
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
dict for {name value} $run(vars) {
  set ::$name $value
  set ::env($name) $value
}
# As the run does: each SDC file is sourced at global level from the project's root
set window_cwd [pwd]
cd $run(root)
foreach file $run(sdc) {
  source $file
}
cd $window_cwd
if {[info exists ::env(WINDOW_EXTRA_SDC)] && $::env(WINDOW_EXTRA_SDC) ne ""} {
  source $::env(WINDOW_EXTRA_SDC)
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# A path end's slack in ps, from the timer's own unit (seconds), whatever unit the libraries set for the user
proc path_slack {path} {
  set slack [$path slack]
  if {$slack eq "" || ![string is double $slack]} {
    window_fail "$::window_label: a path has no slack"
  }
  return [expr {$slack * 1e12}]
}

# Worst slack of the paths from one clock to another, in ps, with the path's ends
proc worst_path {side from to} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [path_slack $path] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# The session must time what the run timed
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    window_fail "$window_label: no $side path in the session"
  }
  set session [path_slack [lindex $paths 0]]
  set expected [dict get $worst $side]
  puts [format "%s: worst %s slack %.1f ps in this session, %.1f ps in the sign-off run" $window_label $side $session $expected]
  if {abs($session - $expected) > 0.1} {
    window_fail "$window_label: the session's worst $side slack differs from the sign-off run's"
  }
}

set figures [dict create]
foreach {from to} {lite_clk clk clk lite_clk} {
  foreach side {max min} {
    set found [worst_path $side $from $to]
    if {$found eq {}} {
      window_fail "$window_label: no $side path from $from to $to"
    }
    lassign $found slack start end
    dict set figures $from,$to,$side $slack
    puts [format "%s: %s from %s to %s %.1f ps, %s -> %s" $window_label [dict get {max setup min hold} $side] $from $to $slack \
      $start $end]
  }
}

set early [expr {min([dict get $figures lite_clk,clk,min], [dict get $figures clk,lite_clk,max])}]
set late [expr {min([dict get $figures lite_clk,clk,max], [dict get $figures clk,lite_clk,min])}]
puts [format "CROSSING WINDOW %s: lite_clk may arrive up to %.1f ps early and up to %.1f ps late against clk" \
  $window_label $early $late]
if {$early < 0 || $late < 0} {
  puts "CROSSING WINDOW FAIL: $window_label: the crossing paths fail with the clocks aligned"
  exit 1
}

# Time the crossings again with lite_clk moved to each end of the window: the worst crossing slack must then be 0.
# The SDC's user unit of time is the ps.
proc worst_crossing {} {
  set least {}
  foreach {from to} {lite_clk clk clk lite_clk} {
    foreach side {max min} {
      set slack [lindex [worst_path $side $from $to] 0]
      if {$slack eq {}} {
        window_fail "$::window_label: no $side path from $from to $to with lite_clk moved"
      }
      if {$least eq {} || $slack < $least} {
        set least $slack
      }
    }
  }
  return $least
}
foreach {side offset} [list late $late early [expr {-$early}]] {
  set_clock_latency -source $offset [get_clocks lite_clk]
  set least [worst_crossing]
  puts [format "%s: with lite_clk %.1f ps %s, the worst crossing slack is %.1f ps" $window_label [expr {abs($offset)}] \
    $side $least]
  if {abs($least) > 0.5} {
    window_fail "$window_label: the crossing slack with lite_clk moved to the window's $side end is not 0"
  }
}
set_clock_latency -source 0 [get_clocks lite_clk]
