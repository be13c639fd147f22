# Spare cell hold

# Fix the spare cells where detailed placement put them, so that no later placement moves them, and
# keep repair off them. The flops join this only now, since the scan stitching rewires them.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr held
  }
}
utl::info FLW 976 "Held $held spare cells in place."
