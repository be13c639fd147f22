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
cell_libs = $(foreach vt,L R SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib))
CORNER_LIBS_slow := $(call cell_libs,SS)
CORNER_LIBS_typical := $(call cell_libs,TT)
CORNER_LIBS_fast := $(call cell_libs,FF)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: synth-lane outline-lane place-lane abstract-lane synth-top place-top report-placed pictures clean-lane clean-top \
  cts-lane route-lane final-lane views-lane cts-top route-top final-top layout

# Lane synthesis
synth-lane: $(LANE)/synth/cib_lane.v

$(LANE)/synth/cib_lane.v: $(RTL) $(LANE_SDC) $(PERIOD_FILE) tools/synth.tcl tools/tools.mk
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

$(LANE)/constraints.sdc: $(LANE_SDC) $(PERIOD_FILE)
	mkdir -p $(@D)
	cp $< $@

# Lane views of the routed lane, one corner per session, so that each view keeps its own clock-to-output
LANE_VIEWS := $(LANE)/views

views-lane abstract-lane: $(LANE_VIEWS)/cib_lane.lef $(foreach corner,slow typical fast,$(LANE_VIEWS)/cib_lane_$(corner).lib)

$(LANE_VIEWS)/cib_lane.lef $(LANE_VIEWS)/cib_lane_slow.lib $(LANE_VIEWS)/registers.txt &: $(LANE_RESULTS)/6_final.odb $(LANE)/constraints.sdc flow/scripts/abstract.tcl
	mkdir -p $(LANE_VIEWS)
	$(call layout_script,flow/scripts/abstract.tcl,$(LANE_VIEWS)/slow.log,$(call abstract_variables,slow) \
	  ABSTRACT_LEF=$(LANE_VIEWS)/cib_lane.lef ABSTRACT_REGISTERS=$(LANE_VIEWS)/registers.txt)

$(LANE_VIEWS)/cib_lane_typical.lib $(LANE_VIEWS)/cib_lane_fast.lib: $(LANE_VIEWS)/cib_lane_%.lib: \
  $(LANE_RESULTS)/6_final.odb $(LANE)/constraints.sdc flow/scripts/abstract.tcl
	mkdir -p $(LANE_VIEWS)
	$(call layout_script,flow/scripts/abstract.tcl,$(LANE_VIEWS)/$*.log,$(call abstract_variables,$*))

# The constraints leave out their driving cells for a view, which would count the clock driver into every arc
abstract_variables = ABSTRACT_DB=$(LANE_RESULTS)/6_final.odb ABSTRACT_SDC=$(LANE)/constraints.sdc TIMING_MODEL=1 \
  ABSTRACT_NAME=cib_lane ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(CORNER_LIBS_$(1)) $(RAM_128_LIB)" \
  PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_LIB=$(LANE_VIEWS)/cib_lane_$(1).lib \
  ABSTRACT_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ABSTRACT_TREE_BUILT=1 ABSTRACT_LATENCY=$(LANE_VIEWS)/latency_$(1).txt

# Top synthesis, with the lane as a black box timed by its routed view
synth-top: $(TOP)/synth/cib.v

# Synthesis times the decision loop with the reserve for the discard ECO that the layout flow keeps
# (flow/cib/config.mk), so that the loop's logic is built for the time that it really has: without it,
# at 0.909 ns, synthesis left a ripple of six FAx1 carries (330 ps) in the loop (run record 011).
TOP_LOOP_RESERVE := $(shell sed -n 's/^export LOOP_RESERVE = //p' flow/cib/config.mk)
TOP_DISCARD_RESERVE := $(shell sed -n 's/^export DISCARD_RESERVE = //p' flow/cib/config.mk)
TOP_READ_DATA_RESERVE := $(shell sed -n 's/^export READ_DATA_RESERVE = //p' flow/cib/config.mk)

$(TOP)/synth/cib.v: $(RTL) $(TOP_SDC) $(PERIOD_FILE) $(LANE_VIEWS)/cib_lane_slow.lib tools/synth.tcl tools/tools.mk \
  flow/cib/config.mk
	$(call synthesize,cib,$(TOP)/synth,$(abspath $(TOP_SDC)),$(RAM_64_LIB) $(abspath $(LANE_VIEWS)/cib_lane_slow.lib),\
	  $(RAM_64_LEF) $(abspath $(LANE_VIEWS)/cib_lane.lef),cib_lane,LOOP_RESERVE='$(TOP_LOOP_RESERVE)' DISCARD_RESERVE='$(TOP_DISCARD_RESERVE)' \
	  READ_DATA_RESERVE='$(TOP_READ_DATA_RESERVE)')

# Top floorplan and placement
place-top: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc abstract-lane
	$(call layout_flow,$(TOP),flow/cib/config.mk,place)
	$(MAKE) --no-print-directory $(TOP_RESULTS)/2_floorplan.def $(TOP_RESULTS)/3_place.def $(TOP)/placed.png

$(TOP)/constraints.sdc: $(TOP_SDC) $(PERIOD_FILE)
	mkdir -p $(@D)
	cp $< $@

# Hand each level's netlist and constraints to the layout flow. The flow does not track its
# settings or the scripts that its hooks source, so a change in them starts it again.
SOURCED_cib_lane := flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl flow/scripts/pin_rows.tcl flow/scripts/pin_tracks.tcl
SOURCED_cib := $(SOURCED_cib_lane) flow/scripts/top_plan.tcl flow/scripts/top_macros.tcl flow/scripts/top_spares.tcl \
  flow/scripts/top_place_edits.tcl flow/scripts/spare_hold.tcl

define layout_inputs
$(1)/1_2_yosys.v: $(2)/synth/$(3).v flow/$(3)/config.mk $(SOURCED_$(3))
	mkdir -p $$(@D)
	cp $$< $$@
	rm -f $$(@D)/1_synth.odb

$(1)/1_2_yosys.sdc: $(2)/constraints.sdc
	mkdir -p $$(@D)
	cp $$< $$@
	rm -f $$(@D)/1_synth.odb
endef
$(eval $(call layout_inputs,$(LANE_RESULTS),$(LANE),cib_lane))
$(eval $(call layout_inputs,$(TOP_RESULTS),$(TOP),cib))

# Placed databases
$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc $(wildcard flow/scripts/lane_*.tcl)
	$(call layout_flow,$(LANE),flow/cib_lane/config.mk,place)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(wildcard flow/scripts/top_*.tcl) \
  $(LANE_VIEWS)/cib_lane.lef \
  $(foreach corner,slow fast,$(LANE_VIEWS)/cib_lane_$(corner).lib)
	$(call layout_flow,$(TOP),flow/cib/config.mk,place)

# Clock tree, routing and finishing. Each stage starts from the database that the stage
# before saved, and runs again when its own settings or scripts change.
CTS_SCRIPTS := flow/scripts/cts_prepare.tcl flow/scripts/cts_finish.tcl tools/layout_session.tcl tools/layout_commands.tcl \
  flow/scripts/tree_constraints.tcl

define layout_stages
$(1)/4_cts.odb: $(1)/3_place.odb flow/$(3)/cts.mk $(CTS_SCRIPTS) $(4)
	$$(call layout_flow,$(2),flow/$(3)/config.mk,do-cts)

$(1)/5_1_grt.odb: $(1)/4_cts.odb flow/$(3)/route.mk
	$$(call layout_flow,$(2),flow/$(3)/config.mk,do-grt)

$(1)/5_route.odb: $(1)/5_1_grt.odb $(6)
	$$(call layout_flow,$(2),flow/$(3)/config.mk,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(1)/6_final.odb: $(1)/5_route.odb flow/$(3)/finish.mk $(5)
	$$(call layout_flow,$(2),flow/$(3)/config.mk,do-finish do-gds)
endef
$(eval $(call layout_stages,$(LANE_RESULTS),$(LANE),cib_lane,,,tools/routed_repair.tcl flow/scripts/power_recovery.tcl \
  flow/scripts/vt_swap.tcl))
$(eval $(call layout_stages,$(TOP_RESULTS),$(TOP),cib,$(LANE_VIEWS)/latency_slow.txt $(LANE_VIEWS)/registers.txt flow/scripts/cts_regions.tcl,$(LANE)/final/cib_lane.gds,\
  tools/routed_repair.tcl tools/eco_route.tcl flow/scripts/scan_port_buffers.tcl flow/scripts/hold_trim.tcl flow/scripts/vt_swap.tcl \
  flow/scripts/power_recovery.tcl flow/scripts/tree_constraints.tcl))

cts-lane: $(LANE)/report_cts.txt
route-lane: $(LANE)/report_grt.txt $(LANE)/report_route.txt
final-lane: $(LANE)/report_final.txt $(LANE)/final/cib_lane.def $(LANE)/final/cib_lane.gds $(LANE)/final.png
cts-top: $(TOP)/report_cts.txt
route-top: $(TOP)/report_grt.txt $(TOP)/report_route.txt
final-top: $(TOP)/report_final.txt $(TOP)/final/cib.def $(TOP)/final/cib.gds $(TOP)/final.png

# Both levels to GDS, with the lane's views
layout: route-lane final-lane views-lane route-top final-top

# Final DEF and GDS where sign-off reads them
define final_files
$(1)/final/$(3).def: $(2)/6_final.odb
	mkdir -p $$(@D)
	cp $(2)/6_final.def $$@

$(1)/final/$(3).gds: $(2)/6_final.odb
	mkdir -p $$(@D)
	cp $(2)/6_final.gds $$@

$(1)/final.png: $(1)/final/$(3).def flow/scripts/picture.tcl flow/scripts/picture_units.tcl
	$$(call picture,flow/scripts/picture.tcl,$(1)/final_picture.log,\
	  PICTURE_LEFS="$$(CELL_LEFS) $(4)" PICTURE_DEF=$$< PICTURE_PNG=$$@)
endef
$(eval $(call final_files,$(LANE),$(LANE_RESULTS),cib_lane,$(RAM_128_LEF)))
$(eval $(call final_files,$(TOP),$(TOP_RESULTS),cib,$(RAM_64_LEF) $(abspath $(LANE_VIEWS)/cib_lane.lef)))

# Stage reports at the slow and fast corners: level folder, results, level, stage, libraries of a corner
STAGE_PARASITICS := cts=placement grt=placement route=extract final=extract
STAGE_DB := cts=4_cts grt=5_1_grt route=5_route final=6_final
STAGE_LOGS := grt=5_1_grt route=5_1_grt,5_2_route final=5_1_grt,5_2_route
stage_value = $(patsubst $(1)=%,%,$(filter $(1)=%,$(2)))
comma := ,

define stage_report
$(1)/report_$(4).txt: $(2)/$(call stage_value,$(4),$(STAGE_DB)).odb $(1)/constraints.sdc flow/scripts/report_stage.tcl
	$$(foreach corner,slow fast,$$(call layout_script,flow/scripts/report_stage.tcl,$(1)/report_$(4)_$$(corner).txt,\
	  REPORT_LEVEL=$(3) REPORT_STAGE=$(4) REPORT_CORNER=$$(corner) REPORT_DB=$(2)/$(call stage_value,$(4),$(STAGE_DB)).odb \
	  REPORT_SDC=$(1)/constraints.sdc PLATFORM_DIR=$$(PLATFORM_DIR) REPORT_TREE_BUILT=1 \
	  REPORT_PARASITICS=$(call stage_value,$(4),$(STAGE_PARASITICS)) \
	  REPORT_ROUTE_LOGS="$(foreach log,$(subst $(comma), ,$(call stage_value,$(4),$(STAGE_LOGS))),$(1)/logs/asap7/$(3)/base/$(log).log)" \
	  REPORT_LIBS="$$(call $(5),$$(corner))") &&) true
	cat $(1)/report_$(4)_slow.txt $(1)/report_$(4)_fast.txt > $$@
endef
lane_libs = $(CORNER_LIBS_$(1)) $(RAM_128_LIB)
top_libs = $(CORNER_LIBS_$(1)) $(RAM_64_LIB) $(LANE_VIEWS)/cib_lane_$(1).lib
$(foreach stage,cts grt route final,\
  $(eval $(call stage_report,$(LANE),$(LANE_RESULTS),cib_lane,$(stage),lane_libs)) \
  $(eval $(call stage_report,$(TOP),$(TOP_RESULTS),cib,$(stage),top_libs)))

# The top's share of the paths across the lane edges against the lane budgets of constraints/cib_lane.sdc,
# and the late endpoints of the routed top by class of path, at the slow corner
LANE_EDGE_BUDGETS := ingress in rx_* 500 config in cfg_* 600 reset in rst 600 read_request in rd_* 600 \
  credits in rec_credit* 600 free in free_ptr* 600 release in release_count* 600 order out ord_start 600 \
  events out ev_* 600 records out rec_* 600 read_data out rd_* 600

$(TOP)/report_lane_edges.txt: $(TOP_RESULTS)/6_final.odb $(TOP)/constraints.sdc flow/scripts/report_lane_edges.tcl
	$(call layout_script,flow/scripts/report_lane_edges.tcl,$@,REPORT_DB=$< REPORT_SDC=$(TOP)/constraints.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT_LIBS="$(call top_libs,slow)" LANE_BUDGETS="$(LANE_EDGE_BUDGETS)")

$(TOP)/report_classes.txt: $(TOP_RESULTS)/6_final.odb $(TOP)/constraints.sdc flow/scripts/report_classes.tcl
	$(call layout_script,flow/scripts/report_classes.tcl,$@,REPORT_DB=$< REPORT_SDC=$(TOP)/constraints.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT_LIBS="$(call top_libs,slow)" REPORT_PARASITICS=extract)

# Spare cells of each revision: count, area, leakage and the clock power of the spare flops at the
# typical corner, as the power check takes it, and for each unit of the top the largest and the mean
# distance from its cells to the nearest free spare of each function, against the ECO's buffer reach
define spare_report
$(1)/report_spares.txt: $(2)/6_final.odb $(TOP)/constraints.sdc flow/scripts/report_spares.tcl flow/scripts/picture_units.tcl
	$$(call layout_script,flow/scripts/report_spares.tcl,$(1)/report_spares.log,REPORT_DB=$(2)/6_final.odb \
	  REPORT_SDC=$(TOP)/constraints.sdc PLATFORM_DIR=$(PLATFORM_DIR) REPORT_LIBS="$$(call top_libs,typical)" \
	  REPORT_FILE=$$@ REPORT_CLOCK=clk REPORT_VOLTS=0.7 REPORT_REACH=$(ECO_BUFFER_REACH))
endef

# Stage DEF and pictures
%.def: %.odb flow/scripts/write_def.tcl
	$(call layout_script,flow/scripts/write_def.tcl,$*.def.log,STAGE_DB=$< STAGE_DEF=$@)

$(LANE)/placed.png: $(LANE_RESULTS)/3_place.def flow/scripts/picture.tcl flow/scripts/picture_units.tcl
	$(call picture,flow/scripts/picture.tcl,$(LANE)/picture.log,\
	  PICTURE_LEFS="$(CELL_LEFS) $(RAM_128_LEF)" PICTURE_DEF=$< PICTURE_PNG=$@)

$(TOP)/placed.png: $(TOP_RESULTS)/3_place.def flow/scripts/picture.tcl flow/scripts/picture_units.tcl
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

include eco/eco.mk
$(eval $(call spare_report,$(TOP),$(TOP_RESULTS)))
$(eval $(call spare_report,$(ECO),$(ECO_RESULTS)))

.PHONY: report-spares
report-spares: $(TOP)/report_spares.txt $(ECO)/report_spares.txt
include tests/lockstep/lockstep.mk
include tests/checks.mk
include model/model.mk
include tests/signoff.mk
include tests/power.mk
include tests/unit/unit.mk
