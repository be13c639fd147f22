# Project sign-off scripts

.PHONY: own-signoff own-signoff-eco flat-timing scan-shift xcheck layout-targets loop-margin check-cases-signoff \
  report-crossing-window

PARTITIONS := u_lane0 u_lane1 u_lane2 u_lane3

# ECO build, where the Makefile does not name it
ECO_SOURCE ?= build/eco/source
ECO ?= build/cib_eco
ECO_RESULTS ?= $(ECO)/results/asap7/cib/eco

# Inputs, the final views of each level unless named on the command line. REVISION=eco checks the
# ECO top on the same lanes, with the constraints of the patched copy.
REVISION ?= base
ifeq ($(REVISION),base)
OWN_HOME ?= build/own_signoff
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
TOP_DB ?= $(TOP_RESULTS)/6_final.odb
TOP_CHAINS ?= $(TOP)/scan_chains.txt
TOP_SYNTH ?= $(TOP)/synth/cib.v
OWN_TOP_SDC ?= $(TOP_SDC)
else ifeq ($(REVISION),eco)
OWN_HOME ?= build/own_signoff/eco
TOP_NETLIST ?= $(ECO_RESULTS)/6_final.v
TOP_SPEF ?= $(ECO_RESULTS)/6_final.spef
TOP_DB ?= $(ECO_RESULTS)/6_final.odb
TOP_CHAINS ?= $(ECO)/scan_chains.txt
TOP_SYNTH ?= $(ECO)/synth/cib.v
OWN_TOP_SDC ?= $(ECO_SOURCE)/constraints/cib.sdc
else
$(error REVISION is base or eco, not $(REVISION))
endif
LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
LANE_SPEF ?= $(LANE_RESULTS)/6_final.spef
LANE_DB ?= $(LANE_RESULTS)/6_final.odb
LANE_CHAINS ?= $(LANE)/scan_chains.txt
SYNTH_NETLISTS ?= $(TOP_SYNTH) $(LANE)/synth/cib_lane.v
MACRO_MODELS := models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv

# Run every script, even after a failure
own-signoff:
	@echo "Own sign-off scripts on the $(REVISION) revision, results in $(OWN_HOME)"
	@status=0; \
	for step in flat-timing scan-shift xcheck layout-targets loop-margin; do \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

own-signoff-eco:
	@$(MAKE) --no-print-directory own-signoff REVISION=eco

# Flat timing of the top with its four lanes, in each mode at the slow and fast corners
flat_timing = $(call layout_script,$(CHECKS)/flat_timing.tcl,$(2),FLAT_TOP=cib FLAT_INSTANCES="$(PARTITIONS)" \
  FLAT_MODE=$(1) FLAT_CORNER=$(3) FLAT_LIBS="$(CORNER_LIBS_$(3)) $(RAM_128_LIB) $(RAM_64_LIB)" \
  FLAT_NETLISTS="$(TOP_NETLIST) $(LANE_NETLIST)" FLAT_TOP_SPEF=$(TOP_SPEF) FLAT_PARTITION_SPEF=$(LANE_SPEF) \
  FLAT_SDC=$(OWN_TOP_SDC))

flat-timing:
	@mkdir -p $(OWN_HOME)/flat
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  { $(call flat_timing,$(mode),$(OWN_HOME)/flat/$(mode)_$(corner).log,$(corner)); } > /dev/null || status=1; \
	  grep -E "^(FLAT TIMING|Setup worst|Hold worst|Lane edges)" $(OWN_HOME)/flat/$(mode)_$(corner).log \
	    || { echo "FLAT TIMING FAIL: $(mode) $(corner) gave no result"; status=1; };)) \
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

# Four-state run of the synthesized top and lanes, and of the final ones: name, netlists
define xcheck_run
missing=$$(for netlist in $(2); do [ -f $$netlist ] || echo $$netlist; done); \
if [ -n "$$missing" ]; then \
  echo "XCHECK FAIL: no $(1) netlist" $$missing; status=1; \
else \
  echo "Four-state run of the $(1) netlists: $(2)"; \
  { $(call gate_simulation,$(OWN_HOME)/xcheck,xcheck_tb,$(2) $(CHECKS)/xcheck_tb.sv,$(OWN_HOME)/xcheck/$(1).log); } \
    || status=1; \
fi;
endef

xcheck:
	@mkdir -p $(OWN_HOME)/xcheck
	@$(call simulation_cells,$(OWN_HOME)/xcheck,$(MACRO_MODELS))
	@status=0; \
	$(call xcheck_run,synthesized,$(SYNTH_NETLISTS)) \
	$(call xcheck_run,final,$(TOP_NETLIST) $(LANE_NETLIST)) \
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

# Decision loop at the slow corner: the base must keep 100 ps for the ECO, the ECO's is reported
LOOP_DB = $(if $(filter eco,$(REVISION)),$(ECO_RESULTS),$(TOP_RESULTS))/6_final.odb
LOOP_MARGIN = $(if $(filter eco,$(REVISION)),,100)

loop-margin:
	@mkdir -p $(OWN_HOME)/loop
	@{ $(call layout_script,flow/scripts/report_loop.tcl,$(OWN_HOME)/loop/report_loop.txt,REPORT_DB=$(LOOP_DB) \
	  REPORT_SDC=$(OWN_TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) REPORT_LIBS="$(call top_libs,slow)" \
	  LOOP_MARGIN=$(LOOP_MARGIN)); } > /dev/null || { grep -E "^(LOOP|Loop worst)" $(OWN_HOME)/loop/report_loop.txt; \
	  echo "LOOP MARGIN FAIL: see $(OWN_HOME)/loop/report_loop.txt"; exit 1; }
	@grep -E "^(LOOP|Loop worst)" $(OWN_HOME)/loop/report_loop.txt

# Window for lite_clk's arrival against clk at the pins, from the sign-off runs' timing of both revisions in
# functional mode at the slow and fast corners. Each folder is the output of 'signoff run' for that top.
CROSSING_SIGNOFF_base ?= build/signoff/cib
CROSSING_SIGNOFF_eco ?= build/signoff/cib_eco
CROSSING_HOME ?= build/own_signoff/crossing
crossing_window = $(call timer_script,$(CHECKS)/crossing_window.tcl,$(2),WINDOW_SIGNOFF=$(1) WINDOW_MODE=func \
  WINDOW_CORNER=$(3) WINDOW_NAME="$(4) func $(3)" $(5))

report-crossing-window:
	@mkdir -p $(CROSSING_HOME)
	@status=0; \
	$(foreach revision,base eco,$(foreach corner,SS FF,\
	  { $(call crossing_window,$(CROSSING_SIGNOFF_$(revision)),$(CROSSING_HOME)/$(revision)_$(corner).log,$(corner),$(revision)); } \
	    || status=1; \
	  grep -E "^(CROSSING WINDOW|$(revision) func $(corner): )" $(CROSSING_HOME)/$(revision)_$(corner).log \
	    || { echo "CROSSING WINDOW FAIL: $(revision) $(corner) gave no result"; status=1; };)) \
	exit $$status

# Each script on a bad input, where it must fail with the fault named, and on a good one: case, fault, command
OWN_CASES := $(OWN_HOME)/cases
CASE_FLAT_LIBS := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
CASE_TARGET_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

flat_case = $(call layout_script,$(CHECKS)/flat_timing.tcl,$(CASE_LOGS)/$(1).tool.log,FLAT_TOP=flat_top \
  FLAT_INSTANCES="u_lane0 u_lane1" FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(CASE_FLAT_LIBS)" \
  FLAT_NETLISTS="$(CASES)/flat_top.v $(CASES)/flat_lane.v" FLAT_TOP_SPEF=$(CASES)/flat_top.spef \
  FLAT_PARTITION_SPEF=$(CASES)/flat_lane.spef FLAT_SDC=$(CASES)/$(1).sdc)
scan_case = $(call scan_shift_bench,$(OWN_CASES)/scan) --netlist $(OWN_CASES)/scan/cib_lane.v --top cib_lane \
  --chains $(LANE_CHAINS) --clock clk && \
  $(call gate_simulation,$(OWN_CASES)/scan,scan_shift_tb,$(OWN_CASES)/scan/cib_lane.v $(OWN_CASES)/scan/scan_shift_tb.sv,\
  $(OWN_CASES)/scan/simulation.log)
xcheck_case = $(call gate_simulation,$(OWN_CASES)/xcheck,xcheck_tb,$(OWN_CASES)/xcheck/cib.v $(wordlist 2,9,$(SYNTH_NETLISTS)) \
  $(CHECKS)/xcheck_tb.sv,$(OWN_CASES)/xcheck/simulation.log)
target_case = $(call layout_targets,$(1),$(CASE_LOGS)/$(2).tool.log,M6,$(CASE_TARGET_LEFS))
crossing_case = { $(call crossing_window,$(1),$(CASE_LOGS)/$(2).tool.log,SS,base,$(3)); status=$$?; \
  cat $(CASE_LOGS)/$(2).tool.log; exit $$status; }
handoff_case = $(call handoff_sessions,cib_lane,func,slow,$(OWN_CASES)/handoff/$(1).sdc,$(OWN_CASES)/handoff,\
  $(call lane_libs,slow),$(OWN_CASES)/handoff/$(1)) $(call handoff_compare,$(OWN_CASES)/handoff/$(1),cib_lane,func,slow)

check-cases-signoff:
	@mkdir -p $(CASE_LOGS) $(OWN_CASES)/scan $(OWN_CASES)/xcheck $(OWN_CASES)/layout
	@$(call simulation_cells,$(OWN_CASES)/scan,$(MACRO_MODELS))
	@$(call simulation_cells,$(OWN_CASES)/xcheck,$(MACRO_MODELS))
	@sed -f $(CASES)/scan_shift_enable.sed $(LANE_NETLIST) > $(OWN_CASES)/scan/cib_lane.v
	@sed -f $(CASES)/xcheck_undriven.sed $(firstword $(SYNTH_NETLISTS)) > $(OWN_CASES)/xcheck/cib.v
	@sed -f $(CASES)/layout_targets_slvt.sed $(CASES)/floorplan.def > $(OWN_CASES)/layout/slvt.def
	@rm -rf $(OWN_CASES)/handoff
	@mkdir -p $(OWN_CASES)/handoff/cib_lane_func $(OWN_CASES)/handoff/cib_lane_func_output
	@ln -s $(abspath $(LANE_NETLIST)) $(OWN_CASES)/handoff/cib_lane.v
	@ln -s $(abspath $(LANE_SPEF)) $(OWN_CASES)/handoff/cib_lane.spef
	@{ $(call handoff_sdc,cib_lane,func,slow,$(LANE_RESULTS),$(LANE_SDC),\
	  $(call lane_libs,slow),$(OWN_CASES)/handoff/cib_lane_func.sdc,$(CASE_LOGS)/handoff_sdc_write.log); } > /dev/null
	@sed -f $(CASES)/handoff_sdc_output.sed $(OWN_CASES)/handoff/cib_lane_func.sdc > $(OWN_CASES)/handoff/cib_lane_func_output.sdc
	@passed=0; failed=0; \
	$(call run_case,flat_timing,FLAT TIMING FAIL: flat_top func slow: setup slack -129.9 ps,$(call flat_case,flat)) \
	$(call run_case,flat_timing_edge,2 lane edges have no constrained path,$(call flat_case,flat_unconstrained)) \
	$(call run_case,scan_shift_enable,SCAN SHIFT FAIL: 49 of 196 bits differ,$(scan_case)) \
	$(call run_case,xcheck_undriven,UNKNOWN s_axil_bvalid,$(xcheck_case)) \
	$(call run_case,layout_targets_layer,nets or pins use M7$(comma) above M6,$(call target_case,$(CASES)/floorplan_layer.def,layout_layer)) \
	$(call run_case,layout_targets_slvt,SLVT share 100.0% is over 25.0%,$(call target_case,$(OWN_CASES)/layout/slvt.def,layout_slvt)) \
	$(call run_case,layout_targets,,$(call target_case,$(CASES)/floorplan.def,layout_good)) \
	$(call run_case,crossing_window_missing,CROSSING WINDOW FAIL: base func SS: cannot read,\
	  $(call crossing_case,$(OWN_CASES)/no_signoff,crossing_window_missing,)) \
	$(call run_case,crossing_window_late,worst max slack differs from the sign-off run's,\
	  $(call crossing_case,$(CROSSING_SIGNOFF_base),crossing_window_late,WINDOW_EXTRA_SDC=$(CASES)/crossing_window_late.sdc)) \
	$(call run_case,crossing_window,,$(call crossing_case,$(CROSSING_SIGNOFF_base),crossing_window,)) \
	$(call run_case,handoff_sdc,,$(call handoff_case,cib_lane_func)) \
	$(call run_case,handoff_sdc_output,cib_lane func slow: worst setup slack differs by,$(call handoff_case,cib_lane_func_output)) \
	echo "check-cases-signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Hand-off views of both revisions, each in a folder of its own. The lane is the same database in both.
HANDOFF_HOME ?= build/handoff
# Each mode's constraints with plain port delays, which hold the clock arrival of one corner. The slow
# corner's file keeps the mode's name, and the others add the corner: level, mode, corner.
HANDOFF_CORNERS := slow typical fast
handoff_sdc_name = $(1)_$(2)$(if $(filter-out slow,$(3)),_$(3)).sdc

# Write one mode at one corner: level, mode, corner, results, SDC, libraries, file, log
handoff_sdc = $(call layout_script,flow/scripts/handoff_sdc.tcl,$(8),HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) \
  HANDOFF_CORNER=$(3) HANDOFF_DB=$(4)/6_final.odb HANDOFF_SPEF=$(4)/6_final.spef HANDOFF_SDC=$(5) \
  HANDOFF_LIBS="$(6)" HANDOFF_FILE=$(7))

# Write a level's file of one mode and corner into a hand-off folder: level, mode, corner, results, SDC,
# library list, folder
handoff_mode_sdc = $(call handoff_sdc,$(1),$(2),$(3),$(4),$(5),$(call $(6),$(3)),$(7)/$(1)/$(call handoff_sdc_name,$(1),$(2),$(3)),$(7)/logs/$(1)_$(2)_$(3)_sdc.log)

# Write every mode and corner of a level: level, results, SDC, library list, folder
define mode_sdcs
mkdir -p $(5)/$(1) $(5)/logs
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_mode_sdc,$(1),$(mode),$(corner),$(2),$(3),$(4),$(5)) &&)) true
endef

# Lane views: folder
define handoff_lane
mkdir -p $(1)/cib_lane
cp $(LANE_RESULTS)/6_final.gds $(1)/cib_lane/cib_lane.gds
cp $(LANE_RESULTS)/6_final.v $(1)/cib_lane/cib_lane.v
cp $(LANE_RESULTS)/6_final.spef $(1)/cib_lane/cib_lane.spef
cp $(LANE_VIEWS)/cib_lane.lef $(foreach corner,slow typical fast,$(LANE_VIEWS)/cib_lane_$(corner).lib) $(1)/cib_lane/
cp $(LANE_CHAINS) $(1)/cib_lane/cib_lane_scan_chains.txt
$(call mode_sdcs,cib_lane,$(LANE_RESULTS),$(LANE_SDC),lane_libs,$(1))
endef

# Settings of a top view: corner, folder, results, SDC
top_view_variables = ABSTRACT_DB=$(3)/6_final.odb ABSTRACT_SDC=$(4) \
  ABSTRACT_NAME=cib ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(call top_libs,$(1))" \
  PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_LIB=$(2)/cib/cib_$(1).lib \
  ABSTRACT_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ABSTRACT_TREE_BUILT=1

# Top views, one corner a session: folder, results, SDC, chain list
define handoff_top
mkdir -p $(1)/cib $(1)/logs
cp $(2)/6_final.gds $(1)/cib/cib.gds
cp $(2)/6_final.v $(1)/cib/cib.v
cp $(2)/6_final.spef $(1)/cib/cib.spef
cp $(4) $(1)/cib/cib_scan_chains.txt
$(call mode_sdcs,cib,$(2),$(3),top_libs,$(1))
$(call layout_script,flow/scripts/abstract.tcl,$(1)/logs/cib_slow.log,$(call top_view_variables,slow,$(1),$(2),$(3)) \
  ABSTRACT_LEF=$(1)/cib/cib.lef)
$(foreach corner,typical fast,$(call layout_script,flow/scripts/abstract.tcl,$(1)/logs/cib_$(corner).log,\
  $(call top_view_variables,$(corner),$(1),$(2),$(3))) &&) true
endef

# Notes and results that go with the views: folder
define handoff_notes
cat $(LOCKSTEP_RESULT) $(LOCKSTEP_NETLIST_RESULT) > $(1)/lockstep_result.txt
cp doc/integration.rst $(1)/
ls -l $(1) $(1)/cib_lane $(1)/cib
endef

handoff: handoff-base handoff-eco

handoff-base: views-lane final-lane final-top lockstep lockstep-netlist
	rm -rf $(HANDOFF_HOME)/base
	$(call handoff_lane,$(HANDOFF_HOME)/base)
	$(call handoff_top,$(HANDOFF_HOME)/base,$(TOP_RESULTS),$(TOP_SDC),$(TOP)/scan_chains.txt)
	$(call handoff_notes,$(HANDOFF_HOME)/base)
	$(MAKE) --no-print-directory handoff-check REVISION=base

handoff-eco: views-lane final-lane final-eco lockstep lockstep-netlist
	rm -rf $(HANDOFF_HOME)/eco
	$(call handoff_lane,$(HANDOFF_HOME)/eco)
	$(call handoff_top,$(HANDOFF_HOME)/eco,$(ECO_RESULTS),$(ECO_SOURCE)/constraints/cib.sdc,$(ECO)/scan_chains.txt)
	$(call handoff_notes,$(HANDOFF_HOME)/eco)
	$(MAKE) --no-print-directory handoff-check REVISION=eco

# Both revisions to GDS with their spare cell reports, then the sign-off command at each level, the own
# scripts on both revisions, the crossing window from the sign-off runs' timing, the lockstep comparisons and the
# power report. The lane's run stands for both revisions,
# since its database is the same. The lockstep comparisons run beside the power report, in a log of their own.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: layout final-eco report-spares
	@status=0; \
	signoff run $(SIGNOFF_FLAGS) signoff/cib_lane.toml || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/cib.toml || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/cib_eco.toml || status=1; \
	mkdir -p $(LOCKSTEP); \
	{ $(MAKE) --no-print-directory lockstep lockstep-netlist lockstep-release lockstep-release-netlist \
	  > $(LOCKSTEP)/signoff.log 2>&1; } & lockstep_job=$$!; \
	$(MAKE) --no-print-directory own-signoff || status=1; \
	$(MAKE) --no-print-directory own-signoff-eco || status=1; \
	$(MAKE) --no-print-directory report-crossing-window || status=1; \
	$(MAKE) --no-print-directory report-power report-power-idle || status=1; \
	wait $$lockstep_job || status=1; \
	cat $(LOCKSTEP)/signoff.log; \
	exit $$status

# Time a level's netlist and SPEF in a fresh session: level, mode, corner, folder of the netlist and SPEF,
# libraries, figures folder, name of the session, its variables
handoff_session = $(call layout_script,$(CHECKS)/handoff_timing.tcl,$(6)/$(1)_$(2)_$(3).$(7).log,CHECK_TOP=$(1) \
  CHECK_MODE=$(2) CHECK_NETLIST=$(4)/$(1).v CHECK_SPEF=$(4)/$(1).spef CHECK_LIBS="$(5)" \
  CHECK_FIGURES=$(6)/$(1)_$(2)_$(3).$(7).txt $(8))

# Time it with a hand-off SDC and with the project's constraints: level, mode, corner, hand-off SDC,
# folder of the netlist and SPEF, libraries, figures folder
handoff_project_sdc = $(if $(filter cib_lane,$(1)),$(LANE_SDC),$(OWN_TOP_SDC))
handoff_sessions = echo "Timing $(1) in $(2) mode at the $(3) corner"; \
  { $(call handoff_session,$(1),$(2),$(3),$(5),$(6),$(7),handoff,CHECK_SDC=$(4)); } > /dev/null \
    || echo "Session with $(4) failed, see $(7)/$(1)_$(2)_$(3).handoff.log"; \
  { $(call handoff_session,$(1),$(2),$(3),$(5),$(6),$(7),project,CHECK_SDC=$(call handoff_project_sdc,$(1)) \
    CHECK_PROJECT_SDC=1); } > /dev/null || echo "Session with the project's constraints failed, see $(7)/$(1)_$(2)_$(3).project.log";

# Compare the figures and print the table: figures folder, levels, modes, corners
handoff_compare = tclsh $(CHECKS)/handoff_sdc.tcl $(1) "$(2)" "$(3)" "$(4)"

# Libraries of a level in the hand-off check, the lane by its own view at the top: level, corner, folder
handoff_libs = $(CORNER_LIBS_$(2)) $(if $(filter cib_lane,$(1)),$(RAM_128_LIB),$(RAM_64_LIB) $(3)/cib_lane/cib_lane_$(2).lib)

# Check a revision's hand-off SDC files against the project's constraints, REVISION=base or eco
HANDOFF_LEVELS := cib_lane cib
HANDOFF_REVISION_HOME = $(HANDOFF_HOME)/$(REVISION)
HANDOFF_FIGURES = $(OWN_HOME)/handoff_sdc
handoff_row = $(call handoff_sessions,$(1),$(2),$(3),$(HANDOFF_REVISION_HOME)/$(1)/$(call handoff_sdc_name,$(1),$(2),$(3)),$(HANDOFF_REVISION_HOME)/$(1),$(call handoff_libs,$(1),$(3),$(HANDOFF_REVISION_HOME)),$(HANDOFF_FIGURES))

handoff-check:
	@echo "Hand-off SDC files in $(HANDOFF_REVISION_HOME) against the project's constraints"
	@rm -rf $(HANDOFF_FIGURES)
	@mkdir -p $(HANDOFF_FIGURES)
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_row,$(level),$(mode),$(corner))))) \
	$(call handoff_compare,$(HANDOFF_FIGURES),$(HANDOFF_LEVELS),func shift,$(HANDOFF_CORNERS)) \
	  | tee $(HANDOFF_REVISION_HOME)/sdc_check.txt; \
	test $${PIPESTATUS[0]} -eq 0

.PHONY: handoff handoff-base handoff-eco handoff-check signoff

# Small pictures of the final layouts for the run records and the README
runs-pictures: final-lane final-top flow/scripts/picture.tcl flow/scripts/picture_units.tcl
	$(call picture,flow/scripts/picture.tcl,$(LANE)/small_picture.log,PICTURE_PIXELS=400 \
	  PICTURE_LEFS="$(CELL_LEFS) $(RAM_128_LEF)" PICTURE_DEF=$(LANE)/final/cib_lane.def PICTURE_PNG=runs/cib_lane_final.png)
	$(call picture,flow/scripts/picture.tcl,$(TOP)/small_picture.log,PICTURE_PIXELS=700 \
	  PICTURE_LEFS="$(CELL_LEFS) $(RAM_64_LEF) $(abspath $(LANE_VIEWS)/cib_lane.lef)" PICTURE_DEF=$(TOP)/final/cib.def \
	  PICTURE_PNG=runs/cib_final.png)

# The ECO top, both revisions' spare cells, and a window of the ECO around the decision clusters
ECO_WINDOW := 97 230 132 265
runs-pictures-eco: final-eco final-top flow/scripts/picture.tcl flow/scripts/picture_units.tcl
	$(call picture,flow/scripts/picture.tcl,$(ECO)/small_picture.log,PICTURE_PIXELS=700 \
	  PICTURE_LEFS="$(CELL_LEFS) $(RAM_64_LEF) $(abspath $(LANE_VIEWS)/cib_lane.lef)" PICTURE_DEF=$(ECO)/final/cib.def \
	  PICTURE_PNG=runs/cib_eco_final.png)
	$(foreach revision,$(TOP):base $(ECO):eco,$(call picture,flow/scripts/picture.tcl,$(word 1,$(subst :, ,$(revision)))/spares_picture.log,\
	  PICTURE_PIXELS=1000 PICTURE_LEFS="$(CELL_LEFS) $(RAM_64_LEF) $(abspath $(LANE_VIEWS)/cib_lane.lef)" \
	  PICTURE_DEF=$(word 1,$(subst :, ,$(revision)))/final/cib.def PICTURE_PNG=runs/spares_$(word 2,$(subst :, ,$(revision))).png) &&) true
	$(call picture,flow/scripts/picture.tcl,$(ECO)/window.log,PICTURE_PIXELS=600 PICTURE_AREA="$(ECO_WINDOW)" \
	  PICTURE_LEFS="$(CELL_LEFS) $(RAM_64_LEF) $(abspath $(LANE_VIEWS)/cib_lane.lef)" PICTURE_DEF=$(ECO)/final/cib.def \
	  PICTURE_PNG=runs/spares_decision_eco.png)

.PHONY: runs-pictures runs-pictures-eco
