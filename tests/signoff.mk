# Project sign-off scripts

.PHONY: own-signoff flat-timing scan-shift xcheck layout-targets check-cases-signoff

OWN_HOME ?= build/own_signoff
PARTITIONS := u_lane0 u_lane1 u_lane2 u_lane3

# Inputs, the final views of each level unless named on the command line
LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
LANE_SPEF ?= $(LANE_RESULTS)/6_final.spef
LANE_DB ?= $(LANE_RESULTS)/6_final.odb
LANE_CHAINS ?= $(LANE)/scan_chains.txt
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
TOP_DB ?= $(TOP_RESULTS)/6_final.odb
TOP_CHAINS ?= $(TOP)/scan_chains.txt
SYNTH_NETLISTS ?= $(TOP)/synth/cib.v $(LANE)/synth/cib_lane.v
MACRO_MODELS := models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv

# Run every script, even after a failure
own-signoff:
	@status=0; \
	for step in flat-timing scan-shift xcheck layout-targets; do \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

# Flat timing of the top with its four lanes, in each mode at the slow and fast corners
flat_timing = $(call layout_script,$(CHECKS)/flat_timing.tcl,$(2),FLAT_TOP=cib FLAT_INSTANCES="$(PARTITIONS)" \
  FLAT_MODE=$(1) FLAT_CORNER=$(3) FLAT_LIBS="$(CORNER_LIBS_$(3)) $(RAM_128_LIB) $(RAM_64_LIB)" \
  FLAT_NETLISTS="$(TOP_NETLIST) $(LANE_NETLIST)" FLAT_TOP_SPEF=$(TOP_SPEF) FLAT_PARTITION_SPEF=$(LANE_SPEF) \
  FLAT_SDC=$(TOP_SDC))

flat-timing:
	@mkdir -p $(OWN_HOME)/flat
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  { $(call flat_timing,$(mode),$(OWN_HOME)/flat/$(mode)_$(corner).log,$(corner)); } > /dev/null || status=1; \
	  grep -E "^(FLAT TIMING|Crossing|setup WNS|hold worst)" $(OWN_HOME)/flat/$(mode)_$(corner).log \
	    || echo "FLAT TIMING FAIL: $(mode) $(corner) gave no result";)) \
	exit $$status

# Scan shift through every chain, of the lane alone and of the top with its lanes
scan_shift_bench = python3 $(CHECKS)/scan_shift.py --testbench $(1)/scan_shift_tb.sv

scan-shift:
	@mkdir -p $(OWN_HOME)/scan/lane $(OWN_HOME)/scan/top
	@status=0; \
	$(call simulation_cells,$(OWN_HOME)/scan/lane,$(MACRO_MODELS)) && \
	$(call scan_shift_bench,$(OWN_HOME)/scan/lane) --netlist $(LANE_NETLIST) --top cib_lane --chains $(LANE_CHAINS) \
	  --clock clk && \
	{ $(call gate_simulation,$(OWN_HOME)/scan/lane,scan_shift_tb,$(LANE_NETLIST) $(OWN_HOME)/scan/lane/scan_shift_tb.sv,\
	  $(OWN_HOME)/scan/lane/simulation.log); } || status=1; \
	$(call simulation_cells,$(OWN_HOME)/scan/top,$(MACRO_MODELS)) && \
	$(call scan_shift_bench,$(OWN_HOME)/scan/top) --netlist $(TOP_NETLIST) $(LANE_NETLIST) --top cib --partition cib_lane \
	  --chains $(LANE_CHAINS)@0,4,4 --chains $(TOP_CHAINS) --clock clk --clock lite_clk \
	  --hold rst_n=1 --hold lite_rst_n=1 && \
	{ $(call gate_simulation,$(OWN_HOME)/scan/top,scan_shift_tb,$(TOP_NETLIST) $(LANE_NETLIST) \
	  $(OWN_HOME)/scan/top/scan_shift_tb.sv,$(OWN_HOME)/scan/top/simulation.log); } || status=1; \
	exit $$status

# Four-state run of the synthesized top and lanes, and of the final ones where they exist
xcheck:
	@mkdir -p $(OWN_HOME)/xcheck
	@$(call simulation_cells,$(OWN_HOME)/xcheck,$(MACRO_MODELS))
	@status=0; \
	echo "Synthesized netlists: $(SYNTH_NETLISTS)"; \
	{ $(call gate_simulation,$(OWN_HOME)/xcheck,xcheck_tb,$(SYNTH_NETLISTS) $(CHECKS)/xcheck_tb.sv,\
	  $(OWN_HOME)/xcheck/synthesized.log); } || status=1; \
	if [ -f $(TOP_NETLIST) ] && [ -f $(LANE_NETLIST) ]; then \
	  echo "Final netlists: $(TOP_NETLIST) $(LANE_NETLIST)"; \
	  { $(call gate_simulation,$(OWN_HOME)/xcheck,xcheck_tb,$(TOP_NETLIST) $(LANE_NETLIST) $(CHECKS)/xcheck_tb.sv,\
	    $(OWN_HOME)/xcheck/final.log); } || status=1; \
	else \
	  echo "No final netlists yet, so only the synthesized ones were run"; \
	fi; \
	exit $$status

# SLVT share and routing layers of each level's final layout
SLVT_SHARE := 0.25
layout_targets = $(call layout_script,$(CHECKS)/layout_targets.tcl,$(2),TARGET_DB=$(1) TARGET_TOP_LAYER=$(3) \
  TARGET_SLVT_SHARE=$(SLVT_SHARE) TARGET_LEFS="$(4)")

layout-targets:
	@mkdir -p $(OWN_HOME)/layout
	@status=0; \
	{ $(call layout_targets,$(LANE_DB),$(OWN_HOME)/layout/lane.log,M6,); } || status=1; \
	{ $(call layout_targets,$(TOP_DB),$(OWN_HOME)/layout/top.log,M7,); } || status=1; \
	exit $$status

# Each script on a bad input, where it must fail with the fault named, and on a good one: case, fault, command
OWN_CASES := $(OWN_HOME)/cases
CASE_FLAT_LIBS := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
CASE_TARGET_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

flat_case = $(call layout_script,$(CHECKS)/flat_timing.tcl,$(CASE_LOGS)/flat_timing.tool.log,FLAT_TOP=flat_top \
  FLAT_INSTANCES="u_lane0 u_lane1" FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(CASE_FLAT_LIBS)" \
  FLAT_NETLISTS="$(CASES)/flat_top.v $(CASES)/flat_lane.v" FLAT_TOP_SPEF=$(CASES)/flat_top.spef \
  FLAT_PARTITION_SPEF=$(CASES)/flat_lane.spef FLAT_SDC=$(CASES)/flat.sdc)
scan_case = $(call scan_shift_bench,$(OWN_CASES)/scan) --netlist $(OWN_CASES)/scan/cib_lane.v --top cib_lane \
  --chains $(LANE_CHAINS) --clock clk && \
  $(call gate_simulation,$(OWN_CASES)/scan,scan_shift_tb,$(OWN_CASES)/scan/cib_lane.v $(OWN_CASES)/scan/scan_shift_tb.sv,\
  $(OWN_CASES)/scan/simulation.log)
xcheck_case = $(call gate_simulation,$(OWN_CASES)/xcheck,xcheck_tb,$(OWN_CASES)/xcheck/cib.v $(wordlist 2,9,$(SYNTH_NETLISTS)) \
  $(CHECKS)/xcheck_tb.sv,$(OWN_CASES)/xcheck/simulation.log)
target_case = $(call layout_targets,$(1),$(CASE_LOGS)/$(2).tool.log,M6,$(CASE_TARGET_LEFS))

check-cases-signoff:
	@mkdir -p $(CASE_LOGS) $(OWN_CASES)/scan $(OWN_CASES)/xcheck $(OWN_CASES)/layout
	@$(call simulation_cells,$(OWN_CASES)/scan,$(MACRO_MODELS))
	@$(call simulation_cells,$(OWN_CASES)/xcheck,$(MACRO_MODELS))
	@sed -f $(CASES)/scan_shift_enable.sed $(LANE_NETLIST) > $(OWN_CASES)/scan/cib_lane.v
	@sed -f $(CASES)/xcheck_undriven.sed $(firstword $(SYNTH_NETLISTS)) > $(OWN_CASES)/xcheck/cib.v
	@sed -f $(CASES)/layout_targets_slvt.sed $(CASES)/floorplan.def > $(OWN_CASES)/layout/slvt.def
	@passed=0; failed=0; \
	$(call run_case,flat_timing,FLAT TIMING FAIL: flat_top func slow: setup WNS -129.9 ps,$(flat_case)) \
	$(call run_case,scan_shift_enable,SCAN SHIFT FAIL: 49 of 196 bits differ,$(scan_case)) \
	$(call run_case,xcheck_undriven,UNKNOWN s_axil_bvalid,$(xcheck_case)) \
	$(call run_case,layout_targets_layer,nets or pins use M7$(comma) above M6,$(call target_case,$(CASES)/floorplan_layer.def,layout_layer)) \
	$(call run_case,layout_targets_slvt,SLVT share 100.0% is over 25.0%,$(call target_case,$(OWN_CASES)/layout/slvt.def,layout_slvt)) \
	$(call run_case,layout_targets,,$(call target_case,$(CASES)/floorplan.def,layout_good)) \
	echo "check-cases-signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Hand-off views of the base revision: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of each level
HANDOFF := build/handoff/base

top_view_variables = ABSTRACT_DB=$(TOP_RESULTS)/6_final.odb ABSTRACT_SDC=$(TOP)/constraints.sdc \
  ABSTRACT_NAME=cib ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(call top_libs,$(1))" \
  PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_LIB=$(HANDOFF)/cib/cib_$(1).lib \
  ABSTRACT_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ABSTRACT_TREE_BUILT=1

handoff: views-lane final-lane final-top
	mkdir -p $(HANDOFF)/cib_lane $(HANDOFF)/cib
	cp $(LANE_RESULTS)/6_final.gds $(HANDOFF)/cib_lane/cib_lane.gds
	cp $(LANE_RESULTS)/6_final.v $(HANDOFF)/cib_lane/cib_lane.v
	cp $(LANE_RESULTS)/6_final.spef $(HANDOFF)/cib_lane/cib_lane.spef
	cp $(LANE_SDC) $(HANDOFF)/cib_lane/cib_lane.sdc
	cp $(LANE_VIEWS)/cib_lane.lef $(foreach corner,slow typical fast,$(LANE_VIEWS)/cib_lane_$(corner).lib) $(HANDOFF)/cib_lane/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/cib/cib.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/cib/cib.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/cib/cib.spef
	cp $(TOP_SDC) $(HANDOFF)/cib/cib.sdc
	$(call layout_script,flow/scripts/abstract.tcl,$(HANDOFF)/cib/slow.log,$(call top_view_variables,slow) \
	  ABSTRACT_LEF=$(HANDOFF)/cib/cib.lef)
	$(foreach corner,typical fast,$(call layout_script,flow/scripts/abstract.tcl,$(HANDOFF)/cib/$(corner).log,\
	  $(call top_view_variables,$(corner))) &&) true
	ls -l $(HANDOFF)/cib_lane $(HANDOFF)/cib

# Every level to GDS, then the sign-off command at each level and the own scripts
signoff: layout
	@status=0; \
	signoff run signoff/cib_lane.toml || status=1; \
	signoff run signoff/cib.toml || status=1; \
	$(MAKE) --no-print-directory own-signoff || status=1; \
	exit $$status

.PHONY: handoff signoff

# Small pictures of the final layouts for the run records and the README
runs-pictures: final-lane final-top flow/scripts/picture.tcl
	$(call picture,flow/scripts/picture.tcl,$(LANE)/small_picture.log,PICTURE_PIXELS=400 \
	  PICTURE_LEFS="$(CELL_LEFS) $(RAM_128_LEF)" PICTURE_DEF=$(LANE)/final/cib_lane.def PICTURE_PNG=runs/cib_lane_final.png)
	$(call picture,flow/scripts/picture.tcl,$(TOP)/small_picture.log,PICTURE_PIXELS=700 \
	  PICTURE_LEFS="$(CELL_LEFS) $(RAM_64_LEF) $(abspath $(LANE_VIEWS)/cib_lane.lef)" PICTURE_DEF=$(TOP)/final/cib.def \
	  PICTURE_PNG=runs/cib_final.png)

.PHONY: runs-pictures
