# Top routing settings

export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 40

# Repair the last misses on extracted wires, which read hold up to 7 ps worse than the global routes
export POST_DETAIL_ROUTE_TCL = $(ROUTED_REPAIR_TCL)
export ROUTED_SETUP_MARGIN = 10
export ROUTED_HOLD_MARGIN = 8

# Before that repair, move the cells of each path under the setup margin to a faster threshold voltage
# (flow/scripts/vt_swap.tcl), SLVT up to a fifth of the cells, within the 25% that the level may have
export VT_SWAP_TCL = $(FLOW_SCRIPTS)/vt_swap.tcl
export VT_SWAP_MARGIN = $(ROUTED_SETUP_MARGIN)
export VT_SWAP_ROUNDS = 8
export VT_SLVT_SHARE = 0.20
export VT_SWAP_PATHS = 5000
export VT_HOLD_GUARD = 20

# Buffer the scan inputs that enter a lane directly, once the top is routed
export ROUTED_EDITS_TCL = $(FLOW_SCRIPTS)/scan_port_buffers.tcl
