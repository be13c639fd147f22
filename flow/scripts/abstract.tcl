# Placed block views

read_db $::env(ABSTRACT_DB)

# Load one corner only, so that the view keeps that corner's clock-to-output
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Leave the source latency out of the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(ABSTRACT_NAME)_$::env(ABSTRACT_CORNER) $::env(ABSTRACT_LIB)
puts "Wrote $::env(ABSTRACT_LIB)"

if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  puts "Wrote $::env(ABSTRACT_LEF)"
}
