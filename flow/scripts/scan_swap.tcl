# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "Port scan_en drives no net."
}

# Tie the scan inputs in groups of 16, one tie cell for each group. Mark the tie nets
# dont_touch, or repair gives every scan input a tie cell of its own.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set group_size 16
set tie_net NULL
set tie_count 0

# Replace each flop by its scan twin under the same name
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([LRS]+)$} $name -> size vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "No scan twin for $name."
  }
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable

  if {$swapped % $group_size == 0} {
    set tie_net [odb::dbNet_create $block scan_tie_$tie_count]
    set tie [odb::dbInst_create $block $tie_master scan_tie_cell_$tie_count]
    [$tie findITerm L] connect $tie_net
    incr tie_count
  }
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
for {set tie 0} {$tie < $tie_count} {incr tie} {
  [$block findNet scan_tie_$tie] setDoNotTouch 1
}
utl::info FLW 913 "Swapped $swapped flops for scan flops, $tie_count tie cells on their scan inputs."

# Put every clock gate's test enable on scan_en
set gates 0
set freed {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$net ne "NULL" && [lsearch -exact $freed [$net getName]] < 0} {
    lappend freed [$net getName]
  }
}
utl::info FLW 914 "Moved the test enable of $gates clock gates to scan_en."

# Remove tie cells left without loads
foreach name $freed {
  set net [$block findNet $name]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    utl::error FLW 915 "Flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin."
  }
}
