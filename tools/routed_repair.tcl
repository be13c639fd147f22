# Repair on routed wires

# Count the port budgets from the registers' mean arrival on the routed tree, as sign-off does, where
# the level names the script. The register that the tree's estimate put at the mean is no longer there.
if {[info exists ::env(ROUTED_CONSTRAINTS_TCL)]} {
  extract_for_timing $::env(RCX_RULES)
  source $::env(ROUTED_CONSTRAINTS_TCL)
}

# Make the flow's own edits to the routed design first, routed by the ECO procedures
if {[info exists ::env(ROUTED_EDITS_TCL)]} {
  source [file join [file dirname [info script]] eco_route.tcl]
  eco_route_open
  source $::env(ROUTED_EDITS_TCL)
  if {[info exists ::env(ROUTED_TRIM_TCL)]} {
    source $::env(ROUTED_TRIM_TCL)
  }
  set markers [eco_route_finish $::env(REPORTS_DIR)/5_route_edits_drc.rpt]
  if {$markers > 0} {
    utl::error FLW 960 "Routing of the flow's edits left $markers markers."
  }
}

# Move the cells of the paths that are still late to faster threshold voltages, where the level
# asks for it. No wire changes.
if {[info exists ::env(VT_SWAP_TCL)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  source $::env(VT_SWAP_TCL)
  vt_swap $::env(VT_SWAP_MARGIN) $::env(VT_SWAP_ROUNDS) $::env(VT_SLVT_SHARE) $::env(VT_SWAP_PATHS) \
    $::env(VT_HOLD_GUARD) [expr {[info exists ::env(VT_SWAP_KEEP_CLOCK)] ? $::env(VT_SWAP_KEEP_CLOCK) : 0}]
  # Undo the clock cell swaps that clock a register on a port path too early, where the level asks for it
  if {[info exists ::env(VT_PORT_SKEW_BAR)]} {
    vt_port_skew_guard $::env(VT_PORT_SKEW_BAR) $::env(VT_PORT_SKEW_ROUNDS) $::env(VT_PORT_SKEW_GATE_SLACK)
  }
}

# Repair setup, hold and limits on extracted wires, route the changes and extract
# again. Rounds that lose are undone by the router itself.
if {[info exists ::env(ROUTED_SETUP_MARGIN)]} {
  repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
}

# Take the hold buffers off late paths once more, where the repair's own hold buffers are no longer
# needed, and route the change
if {[info exists ::env(ROUTED_TRIM_TCL)] && [info exists ::env(ROUTED_TRIM_AFTER_REPAIR)]} {
  set ::env(HOLD_TRIM_DELAY) $::env(ROUTED_TRIM_AFTER_REPAIR)
  eco_route_open
  source $::env(ROUTED_TRIM_TCL)
  set markers [eco_route_finish $::env(REPORTS_DIR)/5_route_trim_drc.rpt]
  if {$markers > 0} {
    utl::error FLW 966 "Routing of the hold trim after the repair left $markers markers."
  }
}

# Move cells that the routed slack leaves room for to slower threshold voltages, with setup and
# hold timed at both corners on the extracted wires. No wire changes.
if {[info exists ::env(POWER_RECOVERY_TCL)]} {
  extract_for_timing $::env(RCX_RULES)
  source $::env(POWER_RECOVERY_TCL)
  set kept_cones {}
  if {[info exists ::env(RECOVERY_KEEP_CONES)]} {
    set kept_cones $::env(RECOVERY_KEEP_CONES)
  }
  power_recovery $::env(RECOVERY_SETUP_MARGIN) $::env(RECOVERY_HOLD_MARGIN) $kept_cones \
    $::env(REPORTS_DIR)/5_route_power_recovery.rpt
}

# Report the port registers' offsets from the mean arrival once more, after every change of this stage
if {[info exists ::env(VT_PORT_SKEW_BAR)]} {
  extract_for_timing $::env(RCX_RULES)
  vt_port_skew_guard $::env(VT_PORT_SKEW_BAR) 0
}
