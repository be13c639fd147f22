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

# Floorplan: a 90.72 um core holds the first synthesis (1,226 um2 of cells, 3,090 um2 of macros)
# at 52.4%, the nearest step of the row and site grid under 53%
export DIE_AREA = 0 0 92.88 92.88
export CORE_AREA = 1.08 1.08 91.80 91.80
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/lane_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/lane_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
