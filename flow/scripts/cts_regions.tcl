# Region release before the clock tree

# Release the placement regions once their cells are placed. Tree and repair buffers join
# no group, so a region would keep them out, and the order queue's leaf buffers would
# stand east of the FIFO column with their wires round it.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
    incr released
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 957 "Released $released cells from their placement regions."

source [file join [file dirname [info script]] cts_prepare.tcl]
