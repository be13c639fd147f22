# Layout tool procedures

# Set the level's repair prices, where its settings give them. The router stores them in
# the design, so the repairs of the later stages keep them.
proc set_repair_prices {} {
  if {[info exists ::env(REPAIR_AREA_PER_PERIOD)]} {
    set_opt_config -area_per_period $::env(REPAIR_AREA_PER_PERIOD)
  }
  if {[info exists ::env(REPAIR_CLOSE_REACHABLE)]} {
    set_opt_config -close_reachable $::env(REPAIR_CLOSE_REACHABLE)
  }
}

# Extract the routed wires and hand them to the timer
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Link a netlist from Liberty alone, for timing, and return 1 when it links. With
# refuse_black_boxes set, a cell that no library holds fails the link.
proc link_for_timing {top {refuse_black_boxes 0}} {
  if {$refuse_black_boxes} {
    return [link_design -no_black_boxes $top]
  }
  return [link_design $top]
}

# Return the clock reconvergence credit of a path end's check
proc path_end_crpr {path_end} {
  return [$path_end check_crpr]
}
