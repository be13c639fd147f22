# Top layout settings

export DESIGN_NAME = cib
export DESIGN_NICKNAME = cib
export PLATFORM = asap7
FLOW_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG))../scripts)
LANE_VIEWS = $(WORK_HOME)/../cib_lane/views

# Synthesis
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(LANE_VIEWS)/cib_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(LANE_VIEWS)/cib_lane_slow.lib

# Keep small drives, other flops and latches out, and let repair size the scan flops
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDFL* ICG*

# Timing corners, each with the lane's view of that corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(LANE_VIEWS)/cib_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(LANE_VIEWS)/cib_lane_fast.lib

# Floorplan: four 92.88 um lanes and five 5.4 um gaps set the height. East of the lanes
# stand a 30 um band for the read engine, queue and crossbar, and the 42.6 um FIFO block.
export DIE_AREA = 0 0 178.20 398.52
export CORE_AREA = 1.08 1.08 177.12 397.44
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
