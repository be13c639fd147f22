# Tool commands

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr
PICTURE_TOOL := openroad
# Reads the layout database that the sign-off command writes, whose schema laypnr does not read
TIMER_TOOL := openroad
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8

# The speed grade's clock period, which both levels' constraints source (constraints/period.tcl)
PERIOD_FILE := constraints/period.tcl
export CIB_PERIOD_FILE := $(abspath $(PERIOD_FILE))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Synthesis settings
SYNTH_VT ?= LVT RVT
SYNTH_EFFORT ?= medium
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
SYNTH_CLOCK_GATE_BITS := 8
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF*
SYNTH_SDC_DIR := /opt/signoff

# Synthesize a level: top, output folder, SDC, macro Liberty, macro LEF, black boxes, and settings
# that the SDC reads
define synthesize
mkdir -p $(2)
SYNTH_TOP='$(1)' SYNTH_OUTPUT='$(2)' SYNTH_SDC='$(3)' SYNTH_MACRO_LIBS='$(4)' \
SYNTH_MACRO_LEFS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_RTL='$(RTL)' \
SYNTH_VT='$(SYNTH_VT)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_THREADS='$(NUM_CORES)' \
SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' \
SYNTH_CLOCK_GATE_BITS='$(SYNTH_CLOCK_GATE_BITS)' SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' \
PLATFORM_DIR='$(PLATFORM_DIR)' $(7) $(SYNTHESIS_TOOL) tools/synth.tcl 2>&1 | tee $(2)/synth.log; \
test $${PIPESTATUS[0]} -eq 0
endef

# Run the layout flow on a level: work folder, configuration, target
define layout_flow
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(2) WORK_HOME=$(abspath $(1)) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(NUM_CORES) \
  LAYER_PARASITICS_FILE=$(abspath tools/layout_session.tcl) ROUTED_REPAIR_TCL=$(abspath tools/routed_repair.tcl) \
  SYNTH_NETLIST_FILES=$(abspath $(1))/synth/$(notdir $(1)).v SDC_FILE=$(abspath $(1))/constraints.sdc \
  -o $(abspath $(1))/results/asap7/$(notdir $(1))/base/1_2_yosys.v \
  -o $(abspath $(1))/results/asap7/$(notdir $(1))/base/1_2_yosys.sdc $(3)
endef

# Run a layout script with variables: script, log, variables. The script sources the router's own
# forms from LAYOUT_COMMANDS_TCL.
define layout_script
env LAYOUT_COMMANDS_TCL=$(abspath tools/layout_commands.tcl) $(3) $(LAYOUT_TOOL) -no_init -threads $(NUM_CORES) -exit $(1) 2>&1 | tee $(2); \
test $${PIPESTATUS[0]} -eq 0
endef

# Draw a layout from its DEF: script, log, variables
define picture
env QT_QPA_PLATFORM=offscreen $(3) $(PICTURE_TOOL) -no_init -exit $(1) > $(2) 2>&1
endef

# Run a timing script on a sign-off run's database: script, log, variables
define timer_script
env $(3) $(TIMER_TOOL) -no_splash -no_init -threads $(NUM_CORES) -exit $(1) > $(2) 2>&1
endef

include tools/equivalence.mk
include tools/simulation.mk

# Tools and kit that the build calls, none of which a package registry serves
REQUIRED_TOOLS := signoff $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) eqcheck poppy $(PICTURE_TOOL) verilator klayout tclsh python3

check-tools:
	@for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "Cannot build: $$tool is not installed"; exit 1; }; \
	done
	@test -d $(PLATFORM_DIR) || { echo "Cannot build: no asap7 platform in $(PLATFORM_DIR)"; exit 1; }
	@echo "Tools and kit found: $(REQUIRED_TOOLS)"

.PHONY: check-tools

# Synthesize an ECO's cones on the spare functions alone: top, source, SDC, functions, netlist
define synthesize_cones
mkdir -p $(dir $(5))
CONES_TOP='$(1)' CONES_RTL='$(2)' CONES_SDC='$(3)' CONES_FUNCTIONS='$(4)' CONES_NETLIST='$(5)' \
PLATFORM_DIR='$(PLATFORM_DIR)' $(SYNTHESIS_TOOL) tools/eco_cones.tcl 2>&1 | tee $(5).log; \
test $${PIPESTATUS[0]} -eq 0
endef
