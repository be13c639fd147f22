# Gate synthesis of one level

set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, primary threshold first
foreach vt $::env(SYNTH_VT) {
  foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
    OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}

# Read macros and hardened blocks last
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Read layers for the wire estimate
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
set lef_tag [dict create LVT L RVT R SLVT SL]
foreach vt $::env(SYNTH_VT) {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_[dict get $lef_tag $vt]_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# Bar small drives and flops without a scan twin
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate register banks
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_BITS)

# Read the source
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

# Write the netlist and reports
write_netlist $output/$top.v
report_results > $output/synth_results.txt
report_cell_usage > $output/synth_cells.txt
report_checks -path_count 20 > $output/synth_paths.txt
