# Lane outline from the synthesized area

foreach lef $::env(OUTLINE_LEFS) {
  read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design cib_lane

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a square core for the target utilization on a grid of two rows and ten sites
set utilization $::env(OUTLINE_UTILIZATION)
set grid 0.54
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set side [expr {ceil($side / $grid) * $grid}]
set margin 1.08
puts [format "Standard cells %.1f um2, macros %.1f um2, target utilization %.2f" $cell_area $macro_area $utilization]
puts [format "Core %.2f um square, utilization %.3f" $side [expr {($cell_area + $macro_area) / ($side * $side)}]]
puts [format "DIE_AREA = 0 0 %.2f %.2f" [expr {$side + 2 * $margin}] [expr {$side + 2 * $margin}]]
puts [format "CORE_AREA = %.2f %.2f %.2f %.2f" $margin $margin [expr {$side + $margin}] [expr {$side + $margin}]]
