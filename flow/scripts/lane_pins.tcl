# Lane pin placement

source [file join [file dirname [info script]] pin_rows.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set height [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]

# Ingress on the west edge, byte 0 at the north
set ingress {}
for {set byte 15} {$byte >= 0} {incr byte -1} {
  if {$byte == 7} {
    lappend ingress rx_valid
  }
  lappend ingress "rx_ctrl\[$byte\]"
  for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend ingress "rx_data\[[expr {8 * $byte + $bit}]\]"
  }
}
place_pin_row $ingress west [expr {0.08 * $height}] [expr {0.92 * $height}] M4

# Read data on the north of the east edge, bit 0 at the north
set read_data [concat {rd_data_valid rd_fatal} [lreverse [ports_in_order {{rd_data\[.*\]}}]]]
place_pin_row $read_data east [expr {0.34 * $height}] [expr {0.99 * $height}] M4

# Clock, reset and scan enable between the two groups
place_pin_row {clk rst scan_en} east [expr {0.31 * $height}] [expr {0.34 * $height}] M4

# Records, reads, releases, events and settings on the south of the east edge
set control [ports_in_order {
  rec_valid {rec_data\[.*\]} {rec_credit\[.*\]}
  rd_valid rd_empty {rd_addr\[.*\]} {free_ptr\[.*\]} {release_count\[.*\]}
  ord_start ev_.* cfg_.*
}]
place_pin_row $control east [expr {0.05 * $height}] [expr {0.31 * $height}] M4

# Scan chains at the south end of the east edge
place_pin_row [ports_in_order {{scan_in\[.*\]} {scan_out\[.*\]}}] east [expr {0.01 * $height}] [expr {0.05 * $height}] M4

# Check that every signal port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 904 "Port [$bterm getName] has no place."
  }
}
