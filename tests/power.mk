# Power report

.PHONY: report-power report-power-idle check-cases-power

POWER := build/power
POWER_PERIOD_NS := $(shell awk '/^set clk_period/ { printf "%g", $$3 / 1000 }' $(PERIOD_FILE))
POWER_VOLTS := 0.7
POWER_MIN_ANNOTATED ?= 0.95
# Block leakage at the typical corner, release 1.1's figure
POWER_LEAKAGE_LIMIT_MW := 7.24
POWER_IDLE_CYCLES ?= 2000
POWER_REVISIONS := base eco
POWER_SIM_THREADS ?= 8

# Inputs: final netlists, sign-off's TT parasitics and figures, the specification's macro power
POWER_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
POWER_NETLIST_base ?= $(TOP_RESULTS)/6_final.v
POWER_NETLIST_eco ?= $(ECO_RESULTS)/6_final.v
POWER_LANE_SPEF ?= build/signoff/cib_lane/parasitics/TT.spef
POWER_SPEF_base ?= build/signoff/cib/parasitics/TT.spef
POWER_SPEF_eco ?= build/signoff/cib_eco/parasitics/TT.spef
POWER_SIGNOFF_LANE ?= build/signoff/cib_lane/report.json
POWER_SIGNOFF_base ?= build/signoff/cib/report.json
POWER_SIGNOFF_eco ?= build/signoff/cib_eco/report.json
POWER_LIMITS := signoff/cib.limits.toml signoff/cib_lane.limits.toml
# The ECO patch leaves the constraints as they are, so both revisions are timed with the checkout's
POWER_SDC_base := $(TOP_SDC)
POWER_SDC_eco := $(TOP_SDC)
POWER_LIBS = $(CORNER_LIBS_typical) $(RAM_128_LIB) $(RAM_64_LIB)

# Benches: the locked bench's workload, and the own idle bench. The ECO netlist runs the locked bench too
# (the workload leaves DISCARD clear), as the lockstep comparison does.
POWER_PACKAGES := $(filter %_pkg.sv,$(RTL))
POWER_BENCH := tb/cib_model_pkg.sv tb/cib_stimulus_pkg.sv tb/cib_tb.sv
POWER_IDLE_BENCH := tests/power/cib_power_idle_tb.sv
POWER_MODELS := models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv
power_top = $(if $(filter workload,$(1)),cib_tb,cib_power_idle_tb)
power_files = $(POWER_PACKAGES) $(POWER_NETLIST_$(1)) $(POWER_LANE_NETLIST) \
  $(if $(filter workload,$(2)),$(POWER_BENCH),$(POWER_IDLE_BENCH))
power_plusargs = $(if $(filter workload,$(1)),+test=workload,+ports=$(if $(filter idle_on,$(1)),F,0) \
  +idle_cycles=$(POWER_IDLE_CYCLES)) +period_ns=$(POWER_PERIOD_NS)
power_pass = $(if $(filter workload,$(1)),BENCH PASS,IDLE PASS)
POWER_DESCRIPTION_workload := locked bench, +test=workload: 400 64-byte frames on each port, one every six cycles, \
  tready high, the whole run from time 0 (sign-off's power workload)
POWER_DESCRIPTION_idle_on := own idle bench: CONTROL written 0xF (every port enabled), no traffic, tready high, \
  $(POWER_IDLE_CYCLES) idle cycles after the write and 64 cycles to settle
POWER_DESCRIPTION_idle_off := own idle bench: CONTROL written 0x0 (every port disabled), no traffic, tready high, \
  $(POWER_IDLE_CYCLES) idle cycles after the write and 64 cycles to settle

# Time a quiet step into POWER/times/NAME.s: name, command. The command's output stays in its own log.
define power_timed
mkdir -p $(POWER)/times; start=$$(date +%s); { $(2); } > /dev/null 2>&1; status=$$?; \
echo $$(( $$(date +%s) - start )) > $(POWER)/times/$(1).s; test $$status -eq 0
endef

$(POWER)/sim/cells.f: $(POWER_MODELS)
	@$(call simulation_cells,$(POWER)/sim,$(POWER_MODELS))

# Simulate a revision in a workload and keep the dump, with the start of the activity window (empty for the
# whole run) in a .window file beside it: revision, workload
define power_sim
$(POWER)/sim/$(1)_$(2).vcd: $(POWER)/sim/cells.f $(call power_files,$(1),$(2))
	@echo "Simulating $(1) in $(2): $(call power_plusargs,$(2))"
	@rm -f $$@ $(POWER)/sim/$(1)_$(2).window
	@$$(call power_timed,sim_$(1)_$(2),$$(let SIMULATION_THREADS,$(POWER_SIM_THREADS),$$(call activity_simulation,$(POWER)/sim,$(call power_top,$(2)),\
	  $(call power_files,$(1),$(2)) $(call power_plusargs,$(2)),$$@,$(POWER)/sim/$(1)_$(2).log))) || \
	  { echo "POWER FAIL: the simulation of $(1) in $(2) failed, see $(POWER)/sim/$(1)_$(2).log"; rm -f $$@; exit 1; }
	@grep -q "^$(call power_pass,$(2))" $(POWER)/sim/$(1)_$(2).log || \
	  { echo "POWER FAIL: the $(2) run of $(1) did not pass, see $(POWER)/sim/$(1)_$(2).log"; rm -f $$@; exit 1; }
	@sed -n 's/^POWER window_start_ns //p' $(POWER)/sim/$(1)_$(2).log > $(POWER)/sim/$(1)_$(2).window
endef
$(foreach revision,$(POWER_REVISIONS),$(foreach workload,workload idle_on idle_off,\
  $(eval $(call power_sim,$(revision),$(workload)))))

# One laypnr session: name, folder, top, netlists, SDC, SPEF, partitions, VCD, scope, window file, log
power_session = $(call layout_script,tests/checks/power_report.tcl,$(strip $(11)),POWER_NAME=$(strip $(1)) \
  POWER_OUT=$(strip $(2)) POWER_TOP=$(strip $(3)) POWER_NETLISTS="$(strip $(4))" POWER_SDC=$(strip $(5)) \
  POWER_SPEF=$(strip $(6)) POWER_PARTITIONS="$(strip $(7))" POWER_PARTITION_SPEF=$(POWER_LANE_SPEF) \
  POWER_VCD=$(strip $(8)) POWER_SCOPE=$(strip $(9)) POWER_BEGIN_NS="$$(cat $(strip $(10)) 2>/dev/null)" \
  POWER_LIBS="$(POWER_LIBS)" POWER_PERIOD_NS=$(POWER_PERIOD_NS) POWER_VOLTS=$(POWER_VOLTS) \
  POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) POWER_CLOCK=clk)
power_scope = $(call power_top,$(1))/dut

# The block of a revision in a workload: the top with its lanes, flat
define power_block
$(POWER)/sessions/$(1)_$(2)/session.txt: $(POWER)/sim/$(1)_$(2).vcd tests/checks/power_report.tcl $(POWER_SDC_$(1)) \
  $(POWER_SPEF_$(1)) $(POWER_LANE_SPEF)
	@echo "Timing the $(1) block in $(2)"
	@rm -f $$@
	@mkdir -p $(POWER)/sessions
	@$$(call power_timed,session_$(1)_$(2),$$(call power_session,$(1)_$(2),$(POWER)/sessions/$(1)_$(2),cib,\
	  $(POWER_NETLIST_$(1)) $(POWER_LANE_NETLIST),$(POWER_SDC_$(1)),$(POWER_SPEF_$(1)),$(PARTITIONS),$$<,\
	  $(call power_scope,$(2)),$(POWER)/sim/$(1)_$(2).window,$(POWER)/sessions/$(1)_$(2).log)) || \
	  { grep "^POWER SESSION" $(POWER)/sessions/$(1)_$(2).log; rm -f $$@; exit 1; }
	@grep "^POWER SESSION" $(POWER)/sessions/$(1)_$(2).log

$(POWER)/tables/block_$(1)_$(2).json: $(POWER)/sessions/$(1)_$(2)/session.txt tests/checks/power_summary.py $(POWER_LIMITS)
	@mkdir -p $$(@D)
	@$$(call power_timed,tables_$(1)_$(2),python3 tests/checks/power_summary.py block --session $$(<D) \
	  --out-top $(POWER)/tables/top_$(1)_$(2).txt --out-block $(POWER)/tables/block_$(1)_$(2).txt --json $$@ \
	  --signoff $(POWER_SIGNOFF_$(1)) --signoff-lane $(POWER_SIGNOFF_LANE) --limits $(POWER_LIMITS) \
	  --title "cib $(1) $(2)" --workload "$$(POWER_DESCRIPTION_$(2))")
endef
$(foreach revision,$(POWER_REVISIONS),$(foreach workload,workload idle_on idle_off,\
  $(eval $(call power_block,$(revision),$(workload)))))

# The lane alone, with u_lane0's activity from the base run
define power_lane
$(POWER)/sessions/lane_$(1)/session.txt: $(POWER)/sim/base_$(1).vcd tests/checks/power_report.tcl $(LANE_SDC) $(POWER_LANE_SPEF)
	@echo "Timing the lane in $(1)"
	@rm -f $$@
	@mkdir -p $(POWER)/sessions
	@$$(call power_timed,session_lane_$(1),$$(call power_session,lane_$(1),$(POWER)/sessions/lane_$(1),cib_lane,\
	  $(POWER_LANE_NETLIST),$(LANE_SDC),$(POWER_LANE_SPEF),,$$<,$(call power_scope,$(1))/u_lane0,\
	  $(POWER)/sim/base_$(1).window,$(POWER)/sessions/lane_$(1).log)) || \
	  { grep "^POWER SESSION" $(POWER)/sessions/lane_$(1).log; rm -f $$@; exit 1; }
	@grep "^POWER SESSION" $(POWER)/sessions/lane_$(1).log

$(POWER)/tables/lane_$(1).json: $(POWER)/sessions/lane_$(1)/session.txt tests/checks/power_summary.py $(POWER_LIMITS)
	@mkdir -p $$(@D)
	@$$(call power_timed,tables_lane_$(1),python3 tests/checks/power_summary.py lane --session $$(<D) \
	  --out $(POWER)/tables/lane_$(1).txt --json $$@ --signoff $(POWER_SIGNOFF_LANE) --limits $(POWER_LIMITS) \
	  --title "cib_lane $(1)" --workload "$$(POWER_DESCRIPTION_$(1))")
endef
$(foreach workload,workload idle_on idle_off,$(eval $(call power_lane,$(workload))))

# Summaries, with the time of every step that built them
power_tables = $(POWER)/tables/lane_$(1).json $(foreach revision,$(POWER_REVISIONS),$(POWER)/tables/block_$(revision)_$(1).json)
power_steps = sim_base_$(1) sim_eco_$(1) session_lane_$(1) session_base_$(1) session_eco_$(1) tables_lane_$(1) \
  tables_base_$(1) tables_eco_$(1)

define power_summary
$(POWER)/$(1).txt: $(foreach workload,$(2),$(call power_tables,$(workload))) tests/checks/power_summary.py
	@for step in $(foreach workload,$(2),$(call power_steps,$(workload))); do \
	  echo "$$$$step $$$$(cat $(POWER)/times/$$$$step.s 2>/dev/null || echo -)"; \
	done > $(POWER)/$(1)_times.txt
	@python3 tests/checks/power_summary.py summary --json $$(filter %.json,$$^) --out $$@ --times $(POWER)/$(1)_times.txt $(3)
endef
$(eval $(call power_summary,summary,workload,--leakage-limit $(POWER_LEAKAGE_LIMIT_MW)))
$(eval $(call power_summary,summary_idle,idle_on idle_off))

report-power: $(POWER)/summary.txt
	@cat $<
	@echo "Tables: $(POWER)/tables/lane_workload.txt, top_base_workload.txt, block_base_workload.txt," \
	  "top_eco_workload.txt, block_eco_workload.txt"

report-power-idle: $(POWER)/summary_idle.txt
	@cat $<
	@echo "Tables: $(POWER)/tables/{lane,top_base,block_base,top_eco,block_eco}_{idle_on,idle_off}.txt"

# The session on bad inputs: a missing and an empty dump, a dump without the cells' pins (a net-only dump,
# too few annotated pins), a dump whose clock runs at 1.0 ns; and a good short dump, which must pass
POWER_CASES := $(POWER)/cases
power_case = $(call power_session,case_$(1),$(POWER_CASES)/$(1),cib_lane,$(POWER_LANE_NETLIST),$(LANE_SDC),\
  $(POWER_LANE_SPEF),,$(2),cib_power_idle_tb/dut/u_lane0,$(POWER_CASES)/$(3).window,$(POWER_CASES)/$(1).tool.log)

$(POWER_CASES)/short.vcd $(POWER_CASES)/slow.vcd: $(POWER_CASES)/%.vcd: $(POWER)/sim/cells.f $(call power_files,base,idle_on)
	@mkdir -p $(@D)
	@{ $(call activity_simulation,$(POWER)/sim,cib_power_idle_tb,$(call power_files,base,idle_on) +ports=F +idle_cycles=50 \
	  +period_ns=$(if $(filter slow,$*),1.0,$(POWER_PERIOD_NS)),$@,$(POWER_CASES)/$*.log); } > /dev/null
	@sed -n 's/^POWER window_start_ns //p' $(POWER_CASES)/$*.log > $(POWER_CASES)/$*.window

# Keep the nets and ports of the lane's own scope, and drop the scopes of its cells, whose pins the session needs,
# with the value changes of the signals that only those scopes declared
$(POWER_CASES)/nets_only.vcd: $(POWER_CASES)/short.vcd
	@awk 'BEGIN { depth = 0; drop = 0; header = 1 } \
	  header && /^\$$scope/ { depth++; if (depth > 3) drop++; if (drop) next } \
	  header && /^\$$upscope/ { if (drop) { drop--; depth--; next } depth--; } \
	  header && /^\$$var/ { if (drop) next; kept[$$4] = 1 } \
	  header && /\$$enddefinitions/ { header = 0; print; next } \
	  header { if (!drop) print; next } \
	  /^[01xzXZ]/ { if (substr($$0, 2) in kept) print; next } \
	  /^[bBrR]/ { if ($$2 in kept) print; next } \
	  { print }' $< > $@

check-cases-power: CASE_LOGS := $(POWER_CASES)
check-cases-power: $(POWER_CASES)/short.vcd $(POWER_CASES)/slow.vcd $(POWER_CASES)/nets_only.vcd
	@rm -f $(POWER_CASES)/empty.vcd $(POWER_CASES)/missing.vcd
	@touch $(POWER_CASES)/empty.vcd
	@passed=0; failed=0; \
	$(call run_case,power_good,,$(call power_case,good,$(POWER_CASES)/short.vcd,short)) \
	$(call run_case,power_missing,cannot read $(POWER_CASES)/missing.vcd,\
	  $(call power_case,missing,$(POWER_CASES)/missing.vcd,short)) \
	$(call run_case,power_empty,$(POWER_CASES)/empty.vcd is empty,$(call power_case,empty,$(POWER_CASES)/empty.vcd,short)) \
	$(call run_case,power_nets_only,have an activity from $(POWER_CASES)/nets_only.vcd$(comma) under 95%,\
	  $(call power_case,nets_only,$(POWER_CASES)/nets_only.vcd,short)) \
	$(call run_case,power_clock,clock clk runs at 1.0000 ns,$(call power_case,clock,$(POWER_CASES)/slow.vcd,slow)) \
	$(call run_case,power_leakage,LEAKAGE FAIL cib base workload,python3 tests/checks/power_summary.py summary \
	  --json tests/cases/power_leakage.json --out $(POWER_CASES)/leakage.txt --leakage-limit $(POWER_LEAKAGE_LIMIT_MW)) \
	echo "check-cases-power: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
