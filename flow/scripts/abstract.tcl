# Block views

read_db $::env(ABSTRACT_DB)

# Load one corner only, so that the view keeps that corner's clock-to-output
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_COMMANDS_TCL)

# Extract a routed block, estimate a placed one
if {[info exists ::env(ABSTRACT_RCX_RULES)] && $::env(ABSTRACT_RCX_RULES) ne ""} {
  extract_for_timing $::env(ABSTRACT_RCX_RULES)
} else {
  estimate_parasitics -placement
}

# Time a built tree from the registers' mean arrival
if {[info exists ::env(ABSTRACT_TREE_BUILT)] && $::env(ABSTRACT_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)

# Record the insertion delay of the block's own tree, which the parent's tree allows for
set latency [mean_clock_arrival clk]
puts [format "Mean clock arrival at the registers, %s corner: %.1f" $::env(ABSTRACT_CORNER) $latency]
if {[info exists ::env(ABSTRACT_LATENCY)]} {
  set file [open $::env(ABSTRACT_LATENCY) w]
  puts $file [format "%.1f" $latency]
  close $file
}

# Record how many registers the block's tree clocks, which a parent weighs its mean clock arrival by
if {[info exists ::env(ABSTRACT_REGISTERS)]} {
  set registers [llength [all_registers -edge_triggered -cells]]
  if {$registers == 0} {
    error "abstract.tcl: the block has no edge-triggered register"
  }
  set file [open $::env(ABSTRACT_REGISTERS) w]
  puts $file $registers
  close $file
  puts "Registers of the block: $registers"
}

# Leave the source latency out of the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(ABSTRACT_NAME)_$::env(ABSTRACT_CORNER) $::env(ABSTRACT_LIB)
puts "Wrote $::env(ABSTRACT_LIB)"

if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  puts "Wrote $::env(ABSTRACT_LEF)"
}
