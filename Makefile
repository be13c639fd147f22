# Dordogne-CIB build

SHELL := /bin/bash
include tools/tools.mk

LANE := build/cib_lane
TOP := build/cib
LANE_RESULTS := $(LANE)/results/asap7/cib_lane/base
TOP_RESULTS := $(TOP)/results/asap7/cib/base
LANE_SDC ?= constraints/cib_lane.sdc
TOP_SDC ?= constraints/cib.sdc

RTL := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

RAM_128_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
RAM_128_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
RAM_64_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
RAM_64_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
cell_libs = $(foreach vt,L R,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib))
CORNER_LIBS_slow := $(call cell_libs,SS)
CORNER_LIBS_typical := $(call cell_libs,TT)
CORNER_LIBS_fast := $(call cell_libs,FF)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

.PHONY: synth-lane outline-lane place-lane abstract-lane synth-top place-top report-placed pictures clean-lane clean-top

# Lane synthesis
synth-lane: $(LANE)/synth/cib_lane.v

$(LANE)/synth/cib_lane.v: $(RTL) $(LANE_SDC) tools/synth.tcl tools/tools.mk
	$(call synthesize,cib_lane,$(LANE)/synth,$(abspath $(LANE_SDC)),$(RAM_128_LIB),$(RAM_128_LEF),)

# Lane outline for the target utilization, from the synthesized area
LANE_UTILIZATION := 0.53

outline-lane: $(LANE)/synth/cib_lane.v flow/scripts/lane_outline.tcl
	$(call layout_script,flow/scripts/lane_outline.tcl,$(LANE)/synth/outline.txt,\
	  OUTLINE_LEFS="$(CELL_LEFS) $(RAM_128_LEF)" OUTLINE_NETLIST=$< OUTLINE_UTILIZATION=$(LANE_UTILIZATION))

# Lane floorplan and placement
place-lane: $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc
	$(call layout_flow,$(LANE),flow/cib_lane/config.mk,place)
	$(MAKE) --no-print-directory $(LANE_RESULTS)/2_floorplan.def $(LANE_RESULTS)/3_place.def $(LANE)/placed.png

$(LANE)/constraints.sdc: $(LANE_SDC)
	mkdir -p $(@D)
	cp $< $@

# Lane views of the placed lane, one corner per session, so that each view keeps its own clock-to-output
LANE_VIEWS := $(LANE)/views

abstract-lane: $(LANE_VIEWS)/cib_lane.lef $(foreach corner,slow typical fast,$(LANE_VIEWS)/cib_lane_$(corner).lib)

$(LANE_VIEWS)/cib_lane.lef $(LANE_VIEWS)/cib_lane_slow.lib &: $(LANE_RESULTS)/3_place.odb $(LANE)/constraints.sdc flow/scripts/abstract.tcl
	mkdir -p $(LANE_VIEWS)
	$(call layout_script,flow/scripts/abstract.tcl,$(LANE_VIEWS)/slow.log,$(call abstract_variables,slow) \
	  ABSTRACT_LEF=$(LANE_VIEWS)/cib_lane.lef)

$(LANE_VIEWS)/cib_lane_typical.lib $(LANE_VIEWS)/cib_lane_fast.lib: $(LANE_VIEWS)/cib_lane_%.lib: \
  $(LANE_RESULTS)/3_place.odb $(LANE)/constraints.sdc flow/scripts/abstract.tcl
	mkdir -p $(LANE_VIEWS)
	$(call layout_script,flow/scripts/abstract.tcl,$(LANE_VIEWS)/$*.log,$(call abstract_variables,$*))

# The constraints leave out their driving cells for a view, which would count the clock driver into every arc
abstract_variables = ABSTRACT_DB=$(LANE_RESULTS)/3_place.odb ABSTRACT_SDC=$(LANE)/constraints.sdc TIMING_MODEL=1 \
  ABSTRACT_NAME=cib_lane ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(CORNER_LIBS_$(1)) $(RAM_128_LIB)" \
  PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_LIB=$(LANE_VIEWS)/cib_lane_$(1).lib

# Top synthesis, with the lane as a black box timed by its placed view
synth-top: $(TOP)/synth/cib.v

$(TOP)/synth/cib.v: $(RTL) $(TOP_SDC) $(LANE_VIEWS)/cib_lane_slow.lib tools/synth.tcl tools/tools.mk
	$(call synthesize,cib,$(TOP)/synth,$(abspath $(TOP_SDC)),$(RAM_64_LIB) $(abspath $(LANE_VIEWS)/cib_lane_slow.lib),\
	  $(RAM_64_LEF) $(abspath $(LANE_VIEWS)/cib_lane.lef),cib_lane)

# Top floorplan and placement
place-top: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc abstract-lane
	$(call layout_flow,$(TOP),flow/cib/config.mk,place)
	$(MAKE) --no-print-directory $(TOP_RESULTS)/2_floorplan.def $(TOP_RESULTS)/3_place.def $(TOP)/placed.png

$(TOP)/constraints.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	cp $< $@

# Hand each level's netlist and constraints to the layout flow. The flow does not track its
# settings or the scripts that its hooks source, so a change in them starts it again.
FLOW_SOURCED := flow/scripts/scan_swap.tcl flow/scripts/pin_rows.tcl flow/scripts/top_plan.tcl

define layout_inputs
$(1)/1_2_yosys.v: $(2)/synth/$(3).v flow/$(3)/config.mk $(FLOW_SOURCED)
	mkdir -p $$(@D)
	cp -p $$< $$@
	rm -f $$(@D)/1_synth.odb

$(1)/1_2_yosys.sdc: $(2)/constraints.sdc
	mkdir -p $$(@D)
	cp -p $$< $$@
	rm -f $$(@D)/1_synth.odb
endef
$(eval $(call layout_inputs,$(LANE_RESULTS),$(LANE),cib_lane))
$(eval $(call layout_inputs,$(TOP_RESULTS),$(TOP),cib))

# Stage DEF and pictures
%.def: %.odb flow/scripts/write_def.tcl
	$(call layout_script,flow/scripts/write_def.tcl,$*.def.log,STAGE_DB=$< STAGE_DEF=$@)

$(LANE)/placed.png: $(LANE_RESULTS)/3_place.def flow/scripts/picture.tcl
	$(call picture,flow/scripts/picture.tcl,$(LANE)/picture.log,\
	  PICTURE_LEFS="$(CELL_LEFS) $(RAM_128_LEF)" PICTURE_DEF=$< PICTURE_PNG=$@)

$(TOP)/placed.png: $(TOP_RESULTS)/3_place.def flow/scripts/picture.tcl
	$(call picture,flow/scripts/picture.tcl,$(TOP)/picture.log,\
	  PICTURE_LEFS="$(CELL_LEFS) $(RAM_64_LEF) $(abspath $(LANE_VIEWS)/cib_lane.lef)" PICTURE_DEF=$< PICTURE_PNG=$@)

pictures: $(LANE)/placed.png $(TOP)/placed.png

# Placed timing, utilization and cell counts of each level
report-placed: $(LANE)/placed_report.txt $(TOP)/placed_report.txt

$(LANE)/placed_report.txt: $(LANE_RESULTS)/3_place.odb $(LANE)/constraints.sdc flow/scripts/report_placed.tcl
	$(call layout_script,flow/scripts/report_placed.tcl,$@,\
	  REPORT_LEVEL=cib_lane REPORT_DB=$< REPORT_SDC=$(LANE)/constraints.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT_LIBS="$(CORNER_LIBS_slow) $(RAM_128_LIB)")

$(TOP)/placed_report.txt: $(TOP_RESULTS)/3_place.odb $(TOP)/constraints.sdc $(LANE_VIEWS)/cib_lane_slow.lib flow/scripts/report_placed.tcl
	$(call layout_script,flow/scripts/report_placed.tcl,$@,\
	  REPORT_LEVEL=cib REPORT_DB=$< REPORT_SDC=$(TOP)/constraints.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT_LIBS="$(CORNER_LIBS_slow) $(RAM_64_LIB) $(LANE_VIEWS)/cib_lane_slow.lib")

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

include tests/checks.mk
