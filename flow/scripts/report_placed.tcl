# Placed timing, area and cell counts

read_db $::env(REPORT_DB)
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Check constraints, legality and supplies
check_setup -verbose
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Time the slow corner with 5% on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

puts "Level $::env(REPORT_LEVEL), placed, slow corner"
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format summary -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}

# Count cells and area by kind
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area [dict create standard 0.0 macro 0.0 block 0.0]
set counts [dict create macro 0 block 0 flop 0 clock_gate 0 buffer 0 inverter 0 physical 0 logic 0]
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set inst_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    if {[string match fakeregfile* $name]} {
      dict incr counts macro
      dict set area macro [expr {[dict get $area macro] + $inst_area}]
    } else {
      dict incr counts block
      dict set area block [expr {[dict get $area block] + $inst_area}]
    }
    continue
  }
  dict set area standard [expr {[dict get $area standard] + $inst_area}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    dict incr vt_counts $vt
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    dict incr counts flop
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gate
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffer
  } elseif {[regexp {^(INV|CKINV)} $name]} {
    dict incr counts inverter
  } else {
    dict incr counts logic
  }
}
set standard 0
dict for {kind count} $counts {
  if {$kind ni {macro block physical}} {
    incr standard $count
  }
}
puts "Cells: $standard standard cells ([dict get $counts flop] flops,\
[dict get $counts clock_gate] clock gates, [dict get $counts buffer] buffers,\
[dict get $counts inverter] inverters, [dict get $counts logic] other logic),\
[dict get $counts macro] macros, [dict get $counts block] blocks, [dict get $counts physical] taps"
puts "Threshold: [dict get $vt_counts L] LVT, [dict get $vt_counts R] RVT, [dict get $vt_counts SL] SLVT"

# Utilization of the core less any hardened blocks, taps included
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set free_area [expr {$core_area - [dict get $area block]}]
puts [format "Area: core %.1f um2, blocks %.1f um2, macros %.1f um2, standard cells %.1f um2" \
  $core_area [dict get $area block] [dict get $area macro] [dict get $area standard]]
puts [format "Utilization: %.1f%% (standard cells and macros over the core less blocks)" \
  [expr {100.0 * ([dict get $area standard] + [dict get $area macro]) / $free_area}]]
