# Project checks run in CI

.PHONY: ci ci-signoff ci-flow ci-equivalence ci-early ci-floorplan ci-docs check-cases cell-count period-check

CHECKS := tests/checks
CASES := tests/cases
CI_HOME := build/ci
CI_LANE := $(CI_HOME)/cib_lane
CI_LANE_RESULTS := $(CI_LANE)/results/asap7/cib_lane/base
CI_LANE_PLACED := $(CI_LANE_RESULTS)/3_3_place_gp
CI_STEPS := period-check unit ci-signoff ci-flow ci-equivalence ci-early ci-floorplan ci-docs check-cases

# Run every step, even after a failure, and report each step's time and result
ci:
	@mkdir -p $(CI_HOME)
	@rm -f $(CI_HOME)/steps.txt
	@for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; fi; \
	  echo "$$step $$(( $$(date +%s) - start )) $$result" >> $(CI_HOME)/steps.txt; \
	  echo "==== $$step: $$result"; \
	done
	@echo "==== Summary"
	@awk '{ printf "%-16s %6d s  %s\n", $$1, $$2, $$3 }' $(CI_HOME)/steps.txt
	@awk '$$3 == "pass" { passed++ } $$3 != "pass" { failed++ } \
	  END { printf "ci: %d passed, %d failed\n", passed, failed; exit failed > 0 }' $(CI_HOME)/steps.txt

# Sign-off on the sources of both revisions, with coverage and mutants. CI_MUTANTS=0 leaves the mutants out
# of a quick local run.
CI_MUTANTS ?= 1
CI_SIGNOFF_CHECKS := lock,design,bench,coverage
ifeq ($(CI_MUTANTS),1)
CI_SIGNOFF_CHECKS := $(CI_SIGNOFF_CHECKS),mutants
endif

ci-signoff:
	@status=0; \
	signoff run signoff/cib_lane.toml --only $(CI_SIGNOFF_CHECKS) -j $(NUM_CORES) --out build/signoff/ci_lane || status=1; \
	signoff run signoff/cib.toml --only $(CI_SIGNOFF_CHECKS) -j $(NUM_CORES) --out build/signoff/ci_top || status=1; \
	$(MAKE) --no-print-directory eco-source && \
	signoff run signoff/cib_eco.toml --only $(CI_SIGNOFF_CHECKS) -j $(NUM_CORES) --out build/signoff/ci_eco || status=1; \
	exit $$status

# Lane flow through global placement, in a folder of its own
$(CI_LANE)/synth/cib_lane.v: $(LANE)/synth/cib_lane.v
	mkdir -p $(@D)
	cp -p $< $@

$(CI_LANE)/constraints.sdc: $(LANE_SDC) $(PERIOD_FILE)
	mkdir -p $(@D)
	cp $< $@

$(eval $(call layout_inputs,$(CI_LANE_RESULTS),$(CI_LANE),cib_lane))

$(CI_LANE_PLACED).odb: $(CI_LANE_RESULTS)/1_2_yosys.v $(CI_LANE_RESULTS)/1_2_yosys.sdc \
  $(wildcard flow/scripts/lane_*.tcl)
	$(call layout_flow,$(CI_LANE),flow/cib_lane/config.mk,3_3_place_gp)

# Check constraints, macros and supplies of the placed lane in both modes
placed_check = $(call layout_script,$(CHECKS)/placed.tcl,$(2),CHECK_DEF=$(1) CHECK_MODE=$(3) CHECK_SDC=$(4) \
  CHECK_LEFS="$(5)" CHECK_LIBS="$(6)" CHECK_ORIENTATIONS="R0 MY")

ci-flow: $(CI_LANE_PLACED).def $(CI_LANE)/constraints.sdc $(CHECKS)/placed.tcl
	@status=0; \
	for mode in func shift; do \
	  $(call placed_check,$<,$(CI_LANE)/placed_$$mode.log,$$mode,$(CI_LANE)/constraints.sdc,\
	    $(CELL_LEFS) $(RAM_128_LEF),$(CORNER_LIBS_slow) $(RAM_128_LIB)) || status=1; \
	done; \
	exit $$status

# Prove the placed lane's netlist equal to the RTL, with the scan outputs off both and scan_en at 0
CI_EQUIVALENCE := $(CI_LANE)/equivalence
CI_EQUIVALENCE_LIBS = $(CORNER_LIBS_slow) $(RAM_128_LIB)

$(CI_EQUIVALENCE)/inputs/reference.v: $(RTL)
	$(call equivalence_reference,cib_lane,$@,fakeregfile_128x64,scan_out,$(CI_EQUIVALENCE_LIBS))

$(CI_EQUIVALENCE)/inputs/cib_lane.v: $(CI_LANE_PLACED).odb $(CHECKS)/netlist.tcl
	mkdir -p $(@D)
	$(call layout_script,$(CHECKS)/netlist.tcl,$(CI_EQUIVALENCE)/netlist.log,\
	  NETLIST_DB=$< NETLIST_FILE=$@ NETLIST_DROP_PORTS="scan_out*")

ci-equivalence: $(CI_EQUIVALENCE)/inputs/reference.v $(CI_EQUIVALENCE)/inputs/cib_lane.v
	$(call equivalence_check,$(CI_EQUIVALENCE),cib_lane,clk,scan_en=0,$(CI_EQUIVALENCE_LIBS))

# Early sign-off of the placed lane and of the synthesized top, which is timed by the lane's views
ci-early: $(CI_LANE_PLACED).def
	$(MAKE) --no-print-directory place-lane abstract-lane synth-top
	@status=0; \
	signoff run signoff/cib_lane.toml --early $< -j $(NUM_CORES) --out build/signoff/ci_lane_early || status=1; \
	signoff run signoff/cib.toml --early $(TOP)/synth/cib.v -j $(NUM_CORES) --out build/signoff/ci_top_early || status=1; \
	exit $$status

# Floorplan and scan targets of the placed lane, and of the placed top where one was built.
# The lane is held to 53% within 1.5 points: one step of the outline grid moves it 0.7 points,
# and it gains about 1 point from global placement to routing (55.7% to 56.7% on the first lane).
MACRO_HALO := 1.08
LANE_UTILIZATION_TOLERANCE := 0.015
FLOORPLAN_CHECK := python3 $(CHECKS)/floorplan.py

lane_floorplan = $(FLOORPLAN_CHECK) --def $(1) --settings $(2) --package $(3) --lef $(CELL_LEFS) $(4) \
  --utilization $(LANE_UTILIZATION) --tolerance $(LANE_UTILIZATION_TOLERANCE) --halo $(MACRO_HALO) \
  --pins 'west:rx_*' --pins 'east:*' --top-layer M6 \
  --chain-constant LANE_SCAN_CHAINS --own-chain-constant LANE_SCAN_CHAINS

top_floorplan = $(FLOORPLAN_CHECK) $(if $(1),--def $(1)) --settings $(2) --package $(3) --lef $(CELL_LEFS) $(4) \
  --halo $(MACRO_HALO) --pins 'west:rx*' --pins 'east:m_axis_*' \
  --pins 'north:s_axil_*,clk,rst_n,lite_clk,lite_rst_n' --pins 'south:scan_*' --top-layer M7 \
  --partition cib_lane --max-channel 12 --chain-constant SCAN_CHAINS --own-chain-constant TOP_SCAN_CHAINS

ci-floorplan: $(CI_LANE_PLACED).def $(CHECKS)/floorplan.py
	@status=0; \
	$(call lane_floorplan,$<,flow/cib_lane/config.mk,rtl/cib_pkg.sv,$(RAM_128_LEF)) || status=1; \
	if [ -f $(TOP_RESULTS)/3_place.def ]; then \
	  $(call top_floorplan,$(TOP_RESULTS)/3_place.def,flow/cib/config.mk,rtl/cib_pkg.sv,\
	    $(RAM_64_LEF) $(LANE_VIEWS)/cib_lane.lef) || status=1; \
	else \
	  echo "No placed top in $(TOP_RESULTS), so only the top's settings are checked"; \
	  $(call top_floorplan,,flow/cib/config.mk,rtl/cib_pkg.sv,$(RAM_64_LEF)) || status=1; \
	fi; \
	exit $$status

# Build every document and fail on any warning
DOCUMENTS := $(wildcard doc/*.rst) $(wildcard runs/*.rst) README.rst
DOCS_HOME := $(CI_HOME)/docs
docs_build = python3 -m docutils --report=warning --halt=severe --exit-status=warning $(1) $(2)

ci-docs:
	@mkdir -p $(DOCS_HOME)
	@passed=0; failed=0; \
	for document in $(DOCUMENTS); do \
	  if $(call docs_build,$$document,$(DOCS_HOME)/$$(basename $$document .rst).html); then \
	    echo "pass  $$document"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$document"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ci-docs: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Cells as placed in each level and over all levels, from the final DEFs. The ECO top is counted
# where it has been built.
CELL_COUNT_REPORT ?= build/cell_count.txt
CELL_COUNT_LANE ?= $(LANE)/final/cib_lane.def
CELL_COUNT_TOP ?= $(TOP)/final/cib.def
CELL_COUNT_ECO ?= $(ECO)/final/cib.def
CELL_COUNT_LEFS := $(CELL_LEFS) $(RAM_128_LEF) $(RAM_64_LEF)
cell_count = python3 $(CHECKS)/cell_count.py --lef $(1) --partition $(2) $(3)

cell-count: $(CHECKS)/cell_count.py
	@rm -f $(CELL_COUNT_REPORT)
	@mkdir -p $(dir $(CELL_COUNT_REPORT))
	@tops="--top cib=$(CELL_COUNT_TOP)"; \
	if [ -f $(CELL_COUNT_ECO) ]; then \
	  tops="$$tops --top cib_eco=$(CELL_COUNT_ECO)"; \
	else \
	  echo "No ECO top in $(CELL_COUNT_ECO), so only the base top is counted"; \
	fi; \
	$(call cell_count,$(CELL_COUNT_LEFS),$(CELL_COUNT_LANE),$$tops --output $(CELL_COUNT_REPORT))

# The bench's clock periods in the design descriptions against the speed grade's period
period_check = python3 $(CHECKS)/period_check.py --period $(PERIOD_FILE) $(1)

period-check: $(CHECKS)/period_check.py $(PERIOD_FILE)
	@$(call period_check,design.json $(wildcard designs/*.json))

# Run each check on its bad input, where it must fail and print the fault named, and on a good
# one, where it must pass: case, fault ("" on a good input), command
CASE_LOGS := $(CI_HOME)/cases
CASE_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
CASE_LIBS := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

define run_case
( $(3) ) > $(CASE_LOGS)/$(1).log 2>&1; status=$$?; \
if [ -z "$(2)" ] && [ $$status -eq 0 ]; then \
  echo "pass  $(1): passes on a good input"; passed=$$((passed + 1)); \
elif [ -n "$(2)" ] && [ $$status -ne 0 ] && grep -qF "$(2)" $(CASE_LOGS)/$(1).log; then \
  echo "pass  $(1): $$(grep -F -m1 "$(2)" $(CASE_LOGS)/$(1).log)"; passed=$$((passed + 1)); \
else \
  echo "FAIL  $(1): exit $$status, expected \"$(2)\""; tail -n 20 $(CASE_LOGS)/$(1).log; failed=$$((failed + 1)); \
fi;
endef

placed_case = $(call placed_check,$(CASES)/$(1).def,$(CASE_LOGS)/$(1).tool.log,func,$(CASES)/$(2).sdc,$(CASE_LEFS),$(CASE_LIBS))
floorplan_case = $(call lane_floorplan,$(CASES)/$(1).def,$(CASES)/$(2).mk,$(CASES)/floorplan_pkg.sv,\
  $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef) $(3)

docs_case = $(call docs_build,$(CASES)/$(1).rst,$(CASE_LOGS)/$(1).html)
cell_count_case = $(call cell_count,$(CASE_LEFS),$(CASES)/cell_count_lane.def,--top case=$(1))

CASE_EQUIVALENCE := $(CASE_LOGS)/equivalence

check-cases: $(CI_EQUIVALENCE)/inputs/reference.v $(CI_EQUIVALENCE)/inputs/cib_lane.v
	@mkdir -p $(CASE_EQUIVALENCE)/inputs
	@cp $(CI_EQUIVALENCE)/inputs/reference.* $(CASE_EQUIVALENCE)/inputs/
	@sed -f $(CASES)/equivalence_inverter.sed $(CI_EQUIVALENCE)/inputs/cib_lane.v > $(CASE_EQUIVALENCE)/inputs/cib_lane.v
	@sed -f $(CASES)/cell_count_buffer.sed $(CASES)/cell_count_top.def > $(CASE_LOGS)/cell_count_buffer.def
	@passed=0; failed=0; \
	$(call run_case,placed,,$(call placed_case,placed,placed)) \
	$(call run_case,placed_unmatched,constraints name an object that the design lacks,$(call placed_case,placed,placed_unmatched)) \
	$(call run_case,placed_unconstrained,timing setup:,$(call placed_case,placed,placed_unconstrained)) \
	$(call run_case,placed_rotated,macro u_ram is placed R90,$(call placed_case,placed_rotated,placed)) \
	$(call run_case,placed_overlap,macros u_ram and u_ram_next overlap,$(call placed_case,placed_overlap,placed)) \
	$(call run_case,placed_outside,reaches outside the core,$(call placed_case,placed_outside,placed)) \
	$(call run_case,placed_off_track,pins off their tracks,$(call placed_case,placed_off_track,placed)) \
	$(call run_case,placed_open_supply,supply VDD:,$(call placed_case,placed_open_supply,placed)) \
	$(call run_case,floorplan,,$(call floorplan_case,floorplan,floorplan)) \
	$(call run_case,floorplan_rotated,macro u_ram is placed R90,$(call floorplan_case,floorplan_rotated,floorplan)) \
	$(call run_case,floorplan_pin_side,pin rx_valid is on east,$(call floorplan_case,floorplan_pin_side,floorplan)) \
	$(call run_case,floorplan_utilization,utilization 69.8% is outside,$(call floorplan_case,floorplan_utilization,floorplan)) \
	$(call run_case,floorplan_halo,enters the 1.08 um halo of u_ram,$(call floorplan_case,floorplan_halo,floorplan)) \
	$(call run_case,floorplan_scan,is not a scan flop,$(call floorplan_case,floorplan_scan,floorplan)) \
	$(call run_case,floorplan_chain,scan flops are on no chain,$(call floorplan_case,floorplan_chain,floorplan)) \
	$(call run_case,floorplan_layer,shapes on M7,$(call floorplan_case,floorplan_layer,floorplan)) \
	$(call run_case,floorplan_settings_layer,MAX_ROUTING_LAYER is M7,$(call floorplan_case,floorplan,floorplan_layer)) \
	$(call run_case,floorplan_channel,wider than 12.0 um,$(call floorplan_case,floorplan_channel,floorplan,--partition fakeregfile_32x46)) \
	$(call run_case,docs,,$(call docs_case,docs)) \
	$(call run_case,docs_underline,Title underline too short,$(call docs_case,docs_underline)) \
	$(call run_case,docs_reference,Unknown target name,$(call docs_case,docs_reference)) \
	$(call run_case,period,,$(call period_check,design.json)) \
	$(call run_case,period_lite,lite_clk period_ns 2 is not the 1.818 ns,$(call period_check,$(CASES)/period_lite.json)) \
	$(call run_case,cell_count,,$(call cell_count_case,$(CASES)/cell_count_top.def)) \
	$(call run_case,cell_count_buffer,buffer stray5 (BUFx2_ASAP7_75t_R) has a name that no rule places,\
	  $(call cell_count_case,$(CASE_LOGS)/cell_count_buffer.def)) \
	$(call run_case,cell_count_missing,cannot read DEF,$(call cell_count_case,$(CASE_LOGS)/no_top.def)) \
	$(call run_case,equivalence_inverter,ended with exit 1,\
	  $(call equivalence_check,$(CASE_EQUIVALENCE),cib_lane,clk,scan_en=0,$(CI_EQUIVALENCE_LIBS))) \
	echo "check-cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
