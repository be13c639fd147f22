# Top clock tree settings

export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_regions.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(WORK_HOME)/constraints.sdc
# Keep register clock edges under the 60 ps that sign-off allows at the typical corner. A leaf
# cluster narrower than a FIFO column (8.36 um) cannot hold registers on both sides of it.
export CTS_MAX_SKEW = 25
export CTS_MAX_SINK_SLEW = 50
export CTS_CLUSTER_DIAMETER = 8
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1
export MACRO_GATE_CELL = ICGx4_ASAP7_75t_R
export MACRO_GATE_TAP = branch
export MACRO_GATE_CLOCK = clk
export MACRO_TAP_CELL = BUFx12f_ASAP7_75t_R
export LITE_CLOCK = lite_clk
export LITE_NEIGHBOURS = u_control.*
# lite_clk's registers are clocked up to LITE_CLOCK_LAG after the register block's clk registers at SS,
# so that at FF, where the delay cells shrink more than the clk tree's wires, they are not early and hold
# repair leaves the register block's request paths alone. At 0.909 ns the lite_clk to clk reads have one
# clk period: 45 ps of lag left the read data mux 69 ps short at global route, with 102 ps of hold to
# spare on the same paths at FF (run record 011), so the lag is 15 ps.
export LITE_CLOCK_LAG = 15
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_R
# The delay of one CLOCK_DELAY_CELL with its wire at SS (31 to 34 ps in the tree reports), so that each
# delayed pin ends within half a step of its aim
export CLOCK_DELAY_STEP = 31
export CLOCK_DELAY_LIMIT = 16
export BLOCK_MASTER = cib_lane
export BLOCK_LATENCY_FILE = $(LANE_VIEWS)/latency_slow.txt

# Repair prices. The discard reserve's paths (constraints/cib.sdc) stay behind the other ends at
# 0.909 ns, and the repair, which goes by the worst end, then left over 1,000 others that were within
# reach, with 171% of the cell area still free in the core (run record 011).
export REPAIR_CLOSE_REACHABLE = 1
export REPAIR_AREA_PER_PERIOD = 10
# The lane's register count, with which flow/scripts/tree_constraints.tcl weighs the lanes into the
# mean clock arrival that the core inputs' budgets count from, at the corner of BLOCK_LATENCY_FILE
export BLOCK_REGISTERS_FILE = $(LANE_VIEWS)/registers.txt
export FLAT_SHIFT_CORNER = slow
# Flat timing read the tready ends 39 ps behind sign-off, of which the mean's move gave 27 ps (run record
# 014). The routed top's own timing sees less of the move than flat timing does: with a margin of 12 ps
# it read a shift of 17.0 ps and flat timing then read +0.4 ps on those ends. The margin covers the rest.
export FLAT_SHIFT_MARGIN = 20
