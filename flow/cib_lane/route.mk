# Lane routing settings

export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 40

# Move every cell that the routed slack allows from LVT to RVT (flow/scripts/power_recovery.tcl), keeping
# 50 ps of setup slack and 8 ps of hold slack. Clock cells stay as they are. The lane's slack reaches the top
# through its views, and with a margin of 10 ps the 15 cells moved took its worst slack from 69.2 to 14.2 ps.
export POST_DETAIL_ROUTE_TCL = $(ROUTED_REPAIR_TCL)
export POWER_RECOVERY_TCL = $(FLOW_SCRIPTS)/power_recovery.tcl
export RECOVERY_SETUP_MARGIN = 50
export RECOVERY_HOLD_MARGIN = 8

# Repair the limits on the extracted wires before that, and any end under the margins. A hold buffer's
# output net read a slew of 384 ps against the 320 ps limit at SS once routed.
export ROUTED_SETUP_MARGIN = 10
export ROUTED_HOLD_MARGIN = 8
