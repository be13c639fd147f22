# Power session of one level

proc session_fail {message} {
  puts "POWER SESSION FAIL: $::env(POWER_NAME): $message"
  exit 1
}

proc input_file {name} {
  if {![file readable $name]} {
    session_fail "cannot read $name"
  }
  if {[file size $name] == 0} {
    session_fail "$name is empty"
  }
  return $name
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default eq ""} {
    session_fail "$name is not set"
  }
  return $default
}

source $::env(LAYOUT_COMMANDS_TCL)

set name [setting POWER_NAME]
set top [setting POWER_TOP]
set out [setting POWER_OUT]
set period_ns [setting POWER_PERIOD_NS]
set clock_name [setting POWER_CLOCK clk]
set volts [setting POWER_VOLTS]
set min_annotated [setting POWER_MIN_ANNOTATED 0.95]
set partitions [setting POWER_PARTITIONS " "]
set vcd [setting POWER_VCD]
set scope [setting POWER_SCOPE]
file mkdir $out
set figures [open $out/session.txt w]
proc figure {key value} {
  puts $::figures "$key\t$value"
  puts "FIGURE $key $value"
}
figure name $name
figure top $top
figure vcd $vcd
figure scope $scope

# Check the activity file before the long reads: it must exist, hold something, and have value changes
input_file $vcd
set handle [open $vcd r]
set head [read $handle 4096]
close $handle
if {![regexp {\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end} $head -> scale_number scale_unit]} {
  if {![regexp {\$timescale\s+(\d+)\s*([munpf]?s)} $head -> scale_number scale_unit]} {
    session_fail "$vcd has no \$timescale in its header, it is no VCD dump"
  }
}
set unit_seconds [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $scale_unit]
set step_seconds [expr {$scale_number * $unit_seconds}]
figure vcd_step_s $step_seconds

# Libraries, netlists, link
foreach lib [setting POWER_LIBS] {
  read_liberty [input_file $lib]
}
foreach netlist [setting POWER_NETLISTS] {
  read_verilog [input_file $netlist]
}
if {![link_for_timing $top 1]} {
  session_fail "$top does not link, a cell is in no library or netlist"
}
set block [ord::get_db_block]
figure instances [llength [$block getInsts]]

# Parasitics: the level's own, and the partition's once for every instance of it
read_spef [input_file [setting POWER_SPEF]]
foreach partition $partitions {
  read_spef -path $partition [input_file [setting POWER_PARTITION_SPEF]]
}

# Count the loaded nets left without parasitics. Unused outputs, such as a full adder's carry, count for nothing.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated_nets {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} {
    continue
  }
  set driver [get_pins -quiet $pin_name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $pin_name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend unannotated_nets $pin_name
  }
}
figure nets_without_parasitics [llength $unannotated_nets]
if {[llength $unannotated_nets]} {
  session_fail "[llength $unannotated_nets] loaded nets have no parasitics: [lrange $unannotated_nets 0 4]"
}

# Constraints of the functional mode, with the tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [input_file [setting POWER_SDC]]
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  session_fail "the constraints define no clock $clock_name"
}
set sdc_period_ns [expr {[get_property $clock period] * [sta::unit_scale time] / 1e-9}]
figure sdc_period_ns [format %.4f $sdc_period_ns]
if {abs($sdc_period_ns - $period_ns) > 0.001 * $period_ns} {
  session_fail [format "clock %s has a period of %.4f ns in the constraints, not %.4f ns" $clock_name $sdc_period_ns $period_ns]
}

# Activity of the window: from POWER_BEGIN_NS, if given, to the end of the dump
set vcd_args [list -scope $scope]
if {[info exists ::env(POWER_BEGIN_NS)] && $::env(POWER_BEGIN_NS) ne ""} {
  set begin_step [expr {wide(round($::env(POWER_BEGIN_NS) * 1e-9 / $step_seconds))}]
  lappend vcd_args -begin_time $begin_step
  figure window_begin_ns $::env(POWER_BEGIN_NS)
}
set start [clock seconds]
if {[catch {read_vcd {*}$vcd_args $vcd} message]} {
  session_fail "cannot read the activity of $vcd: $message"
}
figure vcd_read_s [expr {[clock seconds] - $start}]

# Annotated pins: every pin with an activity of its own, against all pins that the tool counts
utl::redirectStringBegin
report_activity_annotation
set counts [utl::redirectStringEnd]
set annotated 0
set unannotated 0
foreach line [split $counts "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    if {$source eq "unannotated"} {
      incr unannotated $count
    } else {
      incr annotated $count
      figure annotated_$source $count
    }
  }
}
set pins [expr {$annotated + $unannotated}]
figure pins $pins
figure pins_annotated $annotated
figure pins_unannotated $unannotated
if {$pins == 0} {
  session_fail "the tool counts no pins"
}
set share [expr {double($annotated) / $pins}]
figure annotated_share [format %.4f $share]
if {$unannotated > 0} {
  utl::redirectStringBegin
  report_activity_annotation -report_unannotated
  set listing [utl::redirectStringEnd]
  set listed [open $out/unannotated.txt w]
  puts $listed $listing
  close $listed
}

# The clock in the dump must run at the period too. The timer gives the clock tree the constraints' period,
# so the dump's own clock is measured in the dump: the mean spacing of its first rising edges in the window.
proc dump_clock_period {vcd scope clock_name begin_step edges} {
  set handle [open $vcd r]
  set path {}
  set id ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*\$scope\s+\S+\s+(\S+)\s+\$end} $line -> scope_name]} {
      lappend path $scope_name
    } elseif {[regexp {^\s*\$upscope} $line]} {
      set path [lrange $path 0 end-1]
    } elseif {$id eq "" && [regexp {^\s*\$var\s+\S+\s+1\s+(\S+)\s+(\S+)\s+\$end} $line -> var_id var_name]} {
      if {$var_name eq $clock_name && [join $path /] eq $scope} {
        set id $var_id
      }
    } elseif {[string match {*$enddefinitions*} $line]} {
      break
    }
  }
  if {$id eq ""} {
    close $handle
    return -1
  }
  set now 0
  set rises {}
  while {[gets $handle line] >= 0} {
    set first [string index $line 0]
    if {$first eq "#"} {
      set now [string range $line 1 end]
    } elseif {$first eq "1" && [string range $line 1 end] eq $id && $now >= $begin_step} {
      lappend rises $now
      if {[llength $rises] > $edges} {
        break
      }
    }
  }
  close $handle
  if {[llength $rises] < 2} {
    return 0
  }
  return [expr {double([lindex $rises end] - [lindex $rises 0]) / ([llength $rises] - 1)}]
}
set window_step [expr {[info exists begin_step] ? $begin_step : 0}]
set clock_steps [dump_clock_period $vcd $scope $clock_name $window_step 200]
if {$share < $min_annotated} {
  session_fail [format "%.2f%% of the pins (%d of %d) have an activity from %s, under %.0f%%" \
    [expr {100 * $share}] $annotated $pins $vcd [expr {100 * $min_annotated}]]
}
if {$clock_steps < 0} {
  session_fail "$vcd has no signal $clock_name in scope $scope"
}
if {$clock_steps == 0} {
  session_fail "$clock_name does not toggle in $vcd in the window"
}
set dump_period_ns [expr {$clock_steps * $step_seconds / 1e-9}]
figure dump_period_ns [format %.4f $dump_period_ns]
if {abs($dump_period_ns - $period_ns) > 0.001 * $period_ns} {
  session_fail [format "clock %s runs at %.4f ns in %s, not %.4f ns" $clock_name $dump_period_ns $vcd $period_ns]
}

# The tool's own report and its group totals
set scene [sta::cmd_corner]
report_power -digits 4 > $out/groups.txt
set totals [sta::design_power $scene]
foreach group {total sequential combinational clock macro pad} index {0 4 8 12 16 20} {
  lassign [lrange $totals $index [expr {$index + 3}]] internal switching leakage total
  figure tool_${group}_mw [format "%.4f %.4f %.4f %.4f" [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
    [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}

# Clock network: from each clock's source through buffers, inverters and clock gates (ICG*), to the sinks.
# Its instances are the tree's buffers and inverters and the clock gates; its nets are their outputs' nets
# and the sources' nets. The timer gives the ungated part the constraints' clock and the gated part the dump's.
set clock_instances [dict create]
set clock_nets [dict create]
set queue {}
foreach each_clock [all_clocks] {
  foreach source [get_property $each_clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [list [$bterm getNet] [get_full_name $source]]
    }
  }
}
while {[llength $queue]} {
  lassign [lindex $queue 0] net driver_name
  set queue [lrange $queue 1 end]
  set net_name [string map {\\ {}} [$net getName]]
  if {[dict exists $clock_nets $net_name]} {
    continue
  }
  dict set clock_nets $net_name $driver_name
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
      set inst_name [string map {\\ {}} [$inst getName]]
      dict set clock_instances $inst_name 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] "$inst_name/[[$output getMTerm] getName]"]
        }
      }
    }
  }
}
figure clock_instances [dict size $clock_instances]

# Every instance's power
set listing [open $out/instances.tsv w]
puts $listing "instance\tmaster\tclock\tinternal_w\tswitching_w\tleakage_w"
foreach inst [get_cells -hierarchical *] {
  set inst_name [get_full_name $inst]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $listing [format "%s\t%s\t%d\t%.6e\t%.6e\t%.6e" $inst_name [get_property $inst ref_name] \
    [dict exists $clock_instances $inst_name] $internal $switching $leakage]
}
close $listing

# Connectivity of every signal net
set listing [open $out/pins.tsv w]
puts $listing "net\tinstance\tpin\tdirection"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set net_name [$net getName]
  foreach iterm [$net getITerms] {
    puts $listing "$net_name\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]"
  }
  foreach bterm [$net getBTerms] {
    puts $listing "$net_name\t<port>\t[$bterm getName]\t[$bterm getIoType]"
  }
}
close $listing

# Clock gates: how often the enable is high, and how often the gated clock runs against its input clock
set listing [open $out/gates.tsv w]
puts $listing "instance\tmaster\tena_density\tena_duty\tclk_density\tgclk_density\tgclk_duty"
foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set values {}
  foreach port {ENA CLK GCLK} {
    set pin [sta::find_pin "[get_full_name $inst]/$port"]
    if {$pin eq "NULL" || $pin eq ""} {
      session_fail "clock gate [get_full_name $inst] has no pin $port"
    }
    lassign [get_property $pin activity] density duty origin
    dict set values $port [list $density $duty]
  }
  puts $listing [format "%s\t%s\t%.6e\t%.6f\t%.6e\t%.6e\t%.6f" [get_full_name $inst] [get_property $inst ref_name] \
    {*}[dict get $values ENA] [lindex [dict get $values CLK] 0] {*}[dict get $values GCLK]]
}
close $listing

# Clock nets: the wire's share of each net's switching power, at the density of the net's driver
set listing [open $out/clock_nets.tsv w]
puts $listing "net\tdriver\twire_ff\ttotal_ff\tdensity\twire_switching_w"
set wire_total 0.0
dict for {net_name driver_name} $clock_nets {
  utl::redirectStringBegin
  report_net -digits 5 [sta::find_net $net_name]
  set text [utl::redirectStringEnd]
  set wire 0.0
  set total 0.0
  regexp {Wire capacitance:\s+([0-9.eE+-]+)} $text -> wire
  if {[regexp {Total capacitance:\s+[0-9.eE+-]+-([0-9.eE+-]+)} $text -> total] == 0} {
    regexp {Total capacitance:\s+([0-9.eE+-]+)} $text -> total
  }
  set driver [sta::find_pin $driver_name]
  if {$driver eq "NULL" || $driver eq ""} {
    set driver [get_ports $driver_name]
  }
  lassign [get_property $driver activity] density duty origin
  # The timer counts switching power as half the load times the square of the supply per transition
  set wire_power [expr {0.5 * $wire * 1e-15 * $volts * $volts * $density}]
  set wire_total [expr {$wire_total + $wire_power}]
  puts $listing [format "%s\t%s\t%.5f\t%.5f\t%.6e\t%.6e" $net_name $driver_name $wire $total $density $wire_power]
}
close $listing
figure clock_nets [dict size $clock_nets]
figure clock_wire_switching_mw [format %.4f [expr {$wire_total * 1e3}]]
close $figures
puts "POWER SESSION PASS: $name: [format %.2f [expr {100 * $share}]]% of $pins pins annotated, clock at [format %.4f $dump_period_ns] ns"
