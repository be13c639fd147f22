# Top layout settings

export DESIGN_NAME = cib
export DESIGN_NICKNAME = cib
export PLATFORM = asap7
FLOW_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG))../scripts)
LANE_VIEWS = $(WORK_HOME)/../cib_lane/views

# Synthesis
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
# Threshold voltages: LVT first, for the flops and the clock tree, and RVT, as synthesis maps them.
# SLVT is for timing repair alone, which swaps the cells of late paths to it (the paths of the decision
# loop, the order queue, the register block and the egress stages are over 90% cell delay at 0.909 ns,
# run record 011); the layout target check (tests/checks/layout_targets.tcl) bounds its share at 25% of the cells.
# The platform adds SLVT fill and decap cells, which the gaps beside SLVT cells need, since detailed
# placement found no other fill cell that fits there (run record 011).
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(LANE_VIEWS)/cib_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(LANE_VIEWS)/cib_lane_slow.lib

# Keep small drives, other flops and latches out, and let repair size the scan flops
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDFL* ICG*

# Timing corners, each with the lane's view of that corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(LANE_VIEWS)/cib_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(LANE_VIEWS)/cib_lane_fast.lib

# Floorplan: four 95.58 um lanes and five 5.4 um gaps set the height. East of the lanes
# stand a 34 um band for the read engine, queue, crossbar and FIFO registers, and one
# column of twelve FIFO macros.
export DIE_AREA = 0 0 151.20 409.32
export CORE_AREA = 1.08 1.08 150.12 408.24
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Close the decision loop with 100 ps to spare for the discard ECO, and the paths from the discard and
# hold registers 330 ps early, since the ECO puts its cones in front of them (constraints/cib.sdc)
export LOOP_RESERVE = 100
export DISCARD_RESERVE = 330
# and the register block's read data 150 ps early, since the ECO's CONTROL bit is read there
export READ_DATA_RESERVE = 150

# Placement, with the scan chains stitched once the cells have places. The lanes' own
# chains pass from the top's ports to the lane pins in the netlist.
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_place_edits.tcl
export SCAN_CHAIN_PORTS = clk 16 12 lite_clk 28 1
export SCAN_EXCLUDE = *_sync.stage*
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.txt
export SCAN_BAND = 3.24
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_ENABLE_LEVELS = BUFx4_ASAP7_75t_R 8 BUFx12_ASAP7_75t_R 40 BUFx16f_ASAP7_75t_R 120
export SCAN_ENABLE_ROOT = BUFx16f_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 24

# Spare cells for a metal-only ECO, in clusters beside the decision gates, each lane's head record
# flags and the register block, and on a grid over the band (doc/specification.rst, Spare cells).
# Each cluster's inputs share one tie cell, and its flop joins a clk scan chain.
export SPARE_FULL_MIX = NAND2x1 4 NOR2x1 3 INVx2 2 AOI21x1 1 AOI22x1 1 OAI21x1 1 OAI22x1 1 XOR2x1 1 AO22x1 1 BUFx4 1 HB1xp67 1
export SPARE_SMALL_MIX = NAND2x1 2 NOR2x1 2 INVx2 1 AOI22x1 1 OAI21x1 1 XOR2x1 1 BUFx2 1 HB1xp67 1
# Each lane's flag tests drive wires of up to 230 um to the decision gates. A NAND2x1 alone took 215 ps
# over that at SS, and a BUFx4 left a 0.35 ns edge at the far end, over the 0.32 ns limit, so the head
# record clusters carry three BUFx12f
export SPARE_HEAD_MIX = NAND2x1 4 NOR2x1 3 INVx2 2 AOI21x1 1 AOI22x1 1 OAI21x1 1 OAI22x1 1 XOR2x1 1 AO22x1 1 BUFx12f 3 HB1xp67 1
export SPARE_FLOP = SDFHx1_ASAP7_75t_L
export SPARE_CLOCK = clk
export SPARE_FLAG_BITS = 112 113
# The flag registers themselves get the strongest scan flop, since the ECO loads them (flow/scripts/top_spares.tcl)
export SPARE_FLAG_MASTER = SDFHx4_ASAP7_75t_R
export SPARE_DENSE_STEP = 3.0
export SPARE_ROW_WIDTH = 2.7
export SPARE_GRID_PITCH = 16.0 27.0
export SPARE_GRID_SPAN = 117.0 117.0
export SPARE_GRID_RADIUS = 3.0
export SPARE_GRID_CELLS = 20
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_hold.tcl

# Later stages
include $(dir $(DESIGN_CONFIG))cts.mk
include $(dir $(DESIGN_CONFIG))route.mk
include $(dir $(DESIGN_CONFIG))finish.mk
