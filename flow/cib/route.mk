# Top routing settings

export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 40

# Time the routed design with the port budgets counted from the registers' mean arrival on the routed
# tree, as sign-off does. The register that the tree's estimate put at the mean arrives up to 30 ps away
# from it once routed, which let the repair and the recovery close the tready paths 30 ps short.
export ROUTED_CONSTRAINTS_TCL = $(FLOW_SCRIPTS)/tree_constraints.tcl

# Repair the last misses on extracted wires, which read hold up to 7 ps worse than the global routes
export POST_DETAIL_ROUTE_TCL = $(ROUTED_REPAIR_TCL)
export ROUTED_SETUP_MARGIN = 10
export ROUTED_HOLD_MARGIN = 8

# Before that repair, move the cells of each path under 20 ps of setup slack to a faster threshold voltage
# (flow/scripts/vt_swap.tcl), SLVT up to a fifth of the cells, within the 25% that the level may have.
# The 20 ps cover the spread of about 20 ps that the same flow showed from one run to the next.
export VT_SWAP_TCL = $(FLOW_SCRIPTS)/vt_swap.tcl
export VT_SWAP_MARGIN = 20
export VT_SWAP_ROUNDS = 8
export VT_SLVT_SHARE = 0.20
export VT_SWAP_PATHS = 5000
# Every cell may be swapped, hold buffers' neighbours too: the repair that follows pads hold, and the base
# has no cell budget. A guard of 0 left three RVT cells on the tready path to the record output stage, 16.6 ps
# short at the end of the flow (run record 011).
export VT_HOLD_GUARD = -1000
# The swap may take clock buffers and gates, on the launch side of a late path. In the second release 1.4
# run that clocked 38 head registers of the egress output stage 46 to 52 ps before the mean arrival at SS,
# past the 5% of the period (45.5 ps) that sign-off allows at registers on port paths. Keeping clock cells
# out of the swap lost too much: VT_SWAP_KEEP_CLOCK = 1 (every clock cell) left the flow's timing 48.5 ps
# short on the discard reserve, and ports (the clock cells of the registers on port paths) left the ECO
# revision 262.6 ps short at sign-off, although its port skew passed (run record 014). Both stay unset.
# Instead the swap keeps its clock cells, and a guard (vt_port_skew_guard) then moves back, one threshold
# voltage a round, the swapped clock buffer nearest the leaf of each register on a port path that arrives
# more than VT_PORT_SKEW_BAR before its clock's mean, until none does. A clock gate is moved back only
# where its own enable keeps VT_PORT_SKEW_GATE_SLACK ps of setup or loses none, since its threshold
# voltage sets that setup time too; otherwise the cell above it is taken. With no such rule the guard
# left clockgate$_302's enable 1.1 ps short in flat timing; with 10 ps it kept 47 gates, moved buffers
# higher in the tree instead, and the ECO revision missed setup by 1.4 ps at sign-off. With 0 ps it kept
# 32 gates, and both revisions passed clocks, slack, electrical, flat timing and the loop margin. The bar is 36 ps: 45.5 ps less
# 9.5 ps for the repair that follows and for sign-off's own extraction. The stage's log reports the
# offsets again at its end (FLW 986).
export VT_PORT_SKEW_BAR = 36
export VT_PORT_SKEW_ROUNDS = 12
export VT_PORT_SKEW_GATE_SLACK = 0

# Buffer the scan inputs that enter a lane directly, once the top is routed
export ROUTED_EDITS_TCL = $(FLOW_SCRIPTS)/scan_port_buffers.tcl

# In the same edit, take the hold buffers that are no longer needed off the paths under 20 ps of setup
# slack, keeping 10 ps of hold slack (flow/scripts/hold_trim.tcl)
export ROUTED_TRIM_TCL = $(FLOW_SCRIPTS)/hold_trim.tcl
export HOLD_TRIM_MARGIN = 20
export HOLD_TRIM_GUARD = 10
export HOLD_TRIM_PATHS = 5000
# Trim again after the routed repair, with each buffer's delay on the worst hold path (min), since that
# is what its removal takes from hold: two hold buffers of the repair on the tready path into the record
# output stage stayed with 47 ps of hold to spare at FF, and left that path 24 ps short in flat timing
# at SS, while their 30 ps delay at SS kept the first trim off them
export ROUTED_TRIM_AFTER_REPAIR = min

# Then move every cell that the routed slack allows to a slower threshold voltage, SLVT to LVT and LVT
# to RVT (flow/scripts/power_recovery.tcl), keeping 10 ps of setup slack, the reserves of the loop and
# the discard paths included, and the hold margin of the repair. Spares and clock cells stay as they are.
export POWER_RECOVERY_TCL = $(FLOW_SCRIPTS)/power_recovery.tcl
export RECOVERY_SETUP_MARGIN = 10
export RECOVERY_HOLD_MARGIN = 8
# Judge slews against 304 ps, 5% under the libraries' 320 ps: sign-off read five pins at 321 to 323 ps
# where the recovery's own extraction read them under 320 ps.
export RECOVERY_SLEW_LIMIT = 304
# Leave the cones that the decision loop's registers drive (loop_patterns of constraints/cib.sdc), the
# discard and hold registers among them, as the repair left them. The metal-only ECO puts its cones in
# front of the discard and hold registers and inside the loop. With those cells recovered down to the
# reserves and 10 ps, the base kept 108.5 ps of loop slack (146.2 ps in release 1.3) and the ECO missed
# setup by 100 ps and its loop by 20.7 ps.
export RECOVERY_KEEP_CONES = u_order_queue.stage_* u_order_queue.head_* u_order_queue.next_valid* \
  u_read_engine.g_lane*u_prefetch.first* u_read_engine.g_lane*u_prefetch.second* \
  u_read_engine.g_lane*u_prefetch.has_* u_read_engine.g_lane*u_prefetch.held* \
  u_read_engine.g_lane*u_prefetch.read_slot* u_read_engine.read_pointer* u_read_engine.left* \
  u_read_engine.more* u_read_engine.final_next* u_read_engine.finish* u_read_engine.free_ptr* \
  u_read_engine.packet_* u_read_engine.rd_addr* u_read_engine.rd_empty* u_read_engine.release_count* \
  u_read_engine.record_credit* u_read_engine.discard_set* u_read_engine.hold_set*
