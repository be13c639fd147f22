# Synthesis of the ECO's cones on spare functions

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach file {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz
  SIMPLE_RVT_SS_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$file
}

# Allow only the functions that the spare cells offer
set_dont_use *
set allowed {}
foreach function $::env(CONES_FUNCTIONS) {
  lappend allowed ${function}_ASAP7_75t_R
}
unset_dont_use $allowed

read_rtl -top $::env(CONES_TOP) $::env(CONES_RTL)
read_sdc $::env(CONES_SDC)
synthesize -effort high

write_netlist $::env(CONES_NETLIST)
report_cell_usage > $::env(CONES_NETLIST).cells.txt
report_checks > $::env(CONES_NETLIST).paths.txt
