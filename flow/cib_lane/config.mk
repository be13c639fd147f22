# Lane partition layout settings

export DESIGN_NAME = cib_lane
export DESIGN_NICKNAME = cib_lane
export PLATFORM = asap7
FLOW_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG))../scripts)

# Synthesis
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Keep small drives, other flops and latches out, and let repair size the scan flops
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDFL* ICG*

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: a 93.42 um core holds the placed lane (scan flops, taps and port buffers in) at
# 52.6%, the nearest step of the row and site grid under 53%. The first synthesis alone filled
# a 90.72 um core to 52.4% and came to 55.7% once placed.
export DIE_AREA = 0 0 95.58 95.58
export CORE_AREA = 1.08 1.08 94.50 94.50
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/lane_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/lane_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement, with the scan chains stitched once the cells have places
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAIN_PORTS = clk 0 4
export SCAN_EXCLUDE = *_sync.stage*
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.txt
export SCAN_BAND = 3.24
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_ENABLE_LEVELS = BUFx4_ASAP7_75t_R 8 BUFx12_ASAP7_75t_R 40
export SCAN_ENABLE_ROOT = BUFx12_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 24

# Later stages
include $(dir $(DESIGN_CONFIG))cts.mk
include $(dir $(DESIGN_CONFIG))route.mk
include $(dir $(DESIGN_CONFIG))finish.mk
