# Lockstep comparison against the first complete read engine

.PHONY: lockstep lockstep-netlist lockstep-case

LOCKSTEP := build/lockstep
LOCKSTEP_REFERENCE := aaecdf9
LOCKSTEP_TESTS := workload mixed
LOCKSTEP_SEEDS ?= 1 2 3 4
LOCKSTEP_NETLIST_SEEDS ?= $(LOCKSTEP_SEEDS)
LOCKSTEP_MODELS := models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv
LOCKSTEP_BENCH := tb/cib_model_pkg.sv tb/cib_stimulus_pkg.sv tests/lockstep/cib_lockstep.sv $(LOCKSTEP)/bench/cib_tb.sv

# Final netlists of the base and of the ECO. Both tops hold the same lane.
LOCKSTEP_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
LOCKSTEP_BASE_NETLIST ?= $(TOP_RESULTS)/6_final.v
LOCKSTEP_ECO_NETLIST ?= $(ECO_RESULTS)/6_final.v

# Make a reference: the read engine of LOCKSTEP_REFERENCE with the rest of the checkout's RTL, then a sed
# script of changes, if any. Every module and package in it is renamed with the prefix ref_, so that it can
# sit beside the design under comparison. Kit cells and macro models keep their names and are shared.
define lockstep_reference
$(1)/cib.sv: $(RTL) tests/lockstep/lockstep.mk $(2)
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp $(RTL) $(1)/
	git show $(LOCKSTEP_REFERENCE):rtl/cib_read_engine.sv > $(1)/cib_read_engine.sv
	@names=$$$$(sed -nE 's/^\s*(module|package)\s+([A-Za-z0-9_]+).*/\2/p' $(1)/*.sv | paste -sd'|'); \
	sed -i -E "s/\b($$$$names)\b/ref_\1/g" $(1)/*.sv
	$(if $(2),sed -i -f $(2) $(1)/*.sv)
	@grep -q '^module ref_cib$$$$' $(1)/cib.sv
	@echo "Reference in $(1): read engine of $(LOCKSTEP_REFERENCE) and $(words $(RTL)) files of rtl/, renamed"
endef

LOCKSTEP_REFERENCE_RTL := $(addprefix $(LOCKSTEP)/reference/,$(notdir $(RTL)))
$(eval $(call lockstep_reference,$(LOCKSTEP)/reference,))

# Put the lockstep pair where the bench places the top
$(LOCKSTEP)/bench/cib_tb.sv: tb/cib_tb.sv
	@mkdir -p $(@D)
	sed 's/^\( *\)cib dut (/\1cib_lockstep dut (/' $< > $@
	@test "$$(grep -c '^ *cib_lockstep dut ($$' $@)" -eq 1

# List the kit cell and macro models, shared by every run
$(LOCKSTEP)/sim/cells.f: $(LOCKSTEP_MODELS)
	@echo "Cell models in $(@D)"
	@$(call simulation_cells,$(LOCKSTEP)/sim,$(LOCKSTEP_MODELS))

# Run one comparison and add its line to a result file: name, reference files, design files, test, seed,
# result file, plusargs. A run passes when the simulator exits 0, every cycle matches and the bench passes.
define lockstep_run
mkdir -p $(LOCKSTEP)/$(1); \
{ $(let SIMULATION_SEED,$(5),$(call gate_simulation,$(LOCKSTEP)/sim,cib_tb,$(2) $(3) $(LOCKSTEP_BENCH) \
  +test=$(4) +seed=$(5) $(7),$(LOCKSTEP)/$(1)/$(4)_$(5).log)); } > /dev/null 2>&1; \
awk -v comparison=$(1) -v test=$(4) -v seed=$(5) -v status=$$? ' \
  /^LOCKSTEP cycles / { cycles = $$3; mismatching = $$5; counted = 1 } \
  /^LOCKSTEP PASS/ { matched = 1 } \
  /^BENCH PASS/ { bench = "pass" } \
  /^BENCH FAIL/ { bench = "fail" } \
  END { \
    passed = status == 0 && counted && matched && bench == "pass"; \
    printf "%-14s %-9s %4d %8s %11s %-6s %s\n", comparison, test, seed, counted ? cycles : "-", \
      counted ? mismatching : "-", bench == "" ? "none" : bench, passed ? "pass" : "FAIL"; \
    exit !passed \
  }' $(LOCKSTEP)/$(1)/$(4)_$(5).log | tee -a $(6); \
if [ $${PIPESTATUS[0]} -ne 0 ]; then \
  failed=$$((failed + 1)); \
  grep -m3 '^LOCKSTEP MISMATCH' $(LOCKSTEP)/$(1)/$(4)_$(5).log | cut -c1-220 | tee -a $(6); \
fi; \
runs=$$((runs + 1));
endef

lockstep_header = echo "Lockstep comparison against the read engine of $(LOCKSTEP_REFERENCE): $(2)" | tee $(1); \
  printf "%-14s %-9s %4s %8s %11s %-6s %s\n" comparison test seed cycles mismatching bench result | tee -a $(1)
lockstep_total = echo "lockstep: $$runs runs, $$((runs - failed)) passed, $$failed failed" | tee -a $(1); \
  test $$failed -eq 0

# Compare the reference with the base RTL and with the ECO copy of eco-source, its discard bit left clear
LOCKSTEP_RESULT := $(LOCKSTEP)/result.txt

lockstep: $(LOCKSTEP)/reference/cib.sv $(LOCKSTEP)/bench/cib_tb.sv $(ECO_SOURCE)/patched $(LOCKSTEP)/sim/cells.f
	@$(call lockstep_header,$(LOCKSTEP_RESULT),RTL)
	@failed=0; runs=0; \
	$(foreach test,$(LOCKSTEP_TESTS),$(foreach seed,$(LOCKSTEP_SEEDS),\
	  $(call lockstep_run,base,$(LOCKSTEP_REFERENCE_RTL),$(RTL),$(test),$(seed),$(LOCKSTEP_RESULT)) \
	  $(call lockstep_run,eco,$(LOCKSTEP_REFERENCE_RTL),$(ECO_RTL),$(test),$(seed),$(LOCKSTEP_RESULT)))) \
	$(call lockstep_total,$(LOCKSTEP_RESULT))

# Compare the reference with the final netlists, scan_en held at 0 by the bench. A netlist's scan_out carries
# the last flop of each chain, which the RTL ties to 0, so scan_out is compared only between RTL designs.
LOCKSTEP_NETLIST_RESULT := $(LOCKSTEP)/netlist_result.txt
LOCKSTEP_PACKAGES := $(filter %_pkg.sv,$(RTL))

lockstep-netlist: $(LOCKSTEP)/reference/cib.sv $(LOCKSTEP)/bench/cib_tb.sv $(LOCKSTEP)/sim/cells.f
	@$(call lockstep_header,$(LOCKSTEP_NETLIST_RESULT),final netlists)
	@failed=0; runs=0; \
	for netlist in $(LOCKSTEP_BASE_NETLIST) $(LOCKSTEP_ECO_NETLIST) $(LOCKSTEP_LANE_NETLIST); do \
	  test -f $$netlist || echo "No netlist $$netlist" | tee -a $(LOCKSTEP_NETLIST_RESULT); \
	done; \
	$(foreach test,$(LOCKSTEP_TESTS),$(foreach seed,$(LOCKSTEP_NETLIST_SEEDS),\
	  $(call lockstep_run,base_netlist,$(LOCKSTEP_REFERENCE_RTL),$(LOCKSTEP_PACKAGES) $(LOCKSTEP_BASE_NETLIST) \
	    $(LOCKSTEP_LANE_NETLIST),$(test),$(seed),$(LOCKSTEP_NETLIST_RESULT),+lockstep_skip_scan) \
	  $(call lockstep_run,eco_netlist,$(LOCKSTEP_REFERENCE_RTL),$(LOCKSTEP_PACKAGES) $(LOCKSTEP_ECO_NETLIST) \
	    $(LOCKSTEP_LANE_NETLIST),$(test),$(seed),$(LOCKSTEP_NETLIST_RESULT),+lockstep_skip_scan))) \
	$(call lockstep_total,$(LOCKSTEP_NETLIST_RESULT))

# Compare a reference with one deliberate change with the base RTL, where the comparison must fail
LOCKSTEP_CASE := $(LOCKSTEP)/case
$(eval $(call lockstep_reference,$(LOCKSTEP_CASE)/reference,tests/cases/lockstep_reference.sed))

lockstep-case: $(LOCKSTEP_CASE)/reference/cib.sv $(LOCKSTEP)/bench/cib_tb.sv $(LOCKSTEP)/sim/cells.f
	@rm -f $(LOCKSTEP_CASE)/result.txt
	@failed=0; runs=0; \
	$(call lockstep_run,case,$(addprefix $(LOCKSTEP_CASE)/reference/,$(notdir $(RTL))),$(RTL),mixed,1,\
	  $(LOCKSTEP_CASE)/result.txt) \
	if [ $$failed -eq 1 ] && grep -q '^LOCKSTEP MISMATCH' $(LOCKSTEP_CASE)/mixed_1.log; then \
	  echo "pass  lockstep_reference: $$(grep -m1 '^LOCKSTEP cycles' $(LOCKSTEP_CASE)/mixed_1.log)"; \
	else \
	  echo "FAIL  lockstep_reference: the changed reference was not told apart"; \
	  exit 1; \
	fi

# Second comparison: against the whole RTL of release 1.3, lanes included, every port in every cycle.
# The comparison above stays as it is. This one holds every later change of the RTL, such as the
# clock gates of release 1.4, to the cycle-by-cycle behavior that was signed off at release 1.3.
.PHONY: lockstep-release lockstep-release-netlist lockstep-release-case

LOCKSTEP_RELEASE := 6951198
LOCKSTEP_RELEASE_HOME := $(LOCKSTEP)/release
LOCKSTEP_RELEASE_FILES := $(shell git ls-tree --name-only $(LOCKSTEP_RELEASE) rtl/ 2> /dev/null | sed -n 's|^rtl/||p' | grep '\.sv$$')
LOCKSTEP_RELEASE_ORDER := $(filter %_pkg.sv,$(LOCKSTEP_RELEASE_FILES)) $(filter-out %_pkg.sv,$(LOCKSTEP_RELEASE_FILES))

# Final netlists for the comparison, by default those of the comparison above
LOCKSTEP_RELEASE_LANE_NETLIST ?= $(LOCKSTEP_LANE_NETLIST)
LOCKSTEP_RELEASE_BASE_NETLIST ?= $(LOCKSTEP_BASE_NETLIST)
LOCKSTEP_RELEASE_ECO_NETLIST ?= $(LOCKSTEP_ECO_NETLIST)

# Make a reference from every RTL file of LOCKSTEP_RELEASE, renamed with the prefix ref_, then a sed script
# of changes, if any: folder, sed script
define lockstep_release_reference
$(1)/cib.sv: tests/lockstep/lockstep.mk $(2)
	@test -n "$(LOCKSTEP_RELEASE_FILES)" || { echo "No RTL of $(LOCKSTEP_RELEASE) in this clone"; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)
	@for file in $(LOCKSTEP_RELEASE_FILES); do git show $(LOCKSTEP_RELEASE):rtl/$$$$file > $(1)/$$$$file || exit 1; done
	@names=$$$$(sed -nE 's/^\s*(module|package)\s+([A-Za-z0-9_]+).*/\2/p' $(1)/*.sv | paste -sd'|'); \
	sed -i -E "s/\b($$$$names)\b/ref_\1/g" $(1)/*.sv
	$(if $(2),sed -i -f $(2) $(1)/*.sv)
	@grep -q '^module ref_cib$$$$' $(1)/cib.sv
	@echo "Reference in $(1): the $(words $(LOCKSTEP_RELEASE_FILES)) RTL files of release $(LOCKSTEP_RELEASE), renamed"
endef

LOCKSTEP_RELEASE_RTL := $(addprefix $(LOCKSTEP_RELEASE_HOME)/reference/,$(LOCKSTEP_RELEASE_ORDER))
$(eval $(call lockstep_release_reference,$(LOCKSTEP_RELEASE_HOME)/reference,))

lockstep_release_header = echo "Lockstep comparison against the whole RTL of release $(LOCKSTEP_RELEASE): $(2)" | tee $(1); \
  printf "%-14s %-9s %4s %8s %11s %-6s %s\n" comparison test seed cycles mismatching bench result | tee -a $(1)

# Compare release 1.3 with the base RTL and with the ECO copy of eco-source, its discard bit left clear
LOCKSTEP_RELEASE_RESULT := $(LOCKSTEP_RELEASE_HOME)/result.txt

lockstep-release: $(LOCKSTEP_RELEASE_HOME)/reference/cib.sv $(LOCKSTEP)/bench/cib_tb.sv $(ECO_SOURCE)/patched \
  $(LOCKSTEP)/sim/cells.f
	@$(call lockstep_release_header,$(LOCKSTEP_RELEASE_RESULT),RTL)
	@failed=0; runs=0; \
	$(foreach test,$(LOCKSTEP_TESTS),$(foreach seed,$(LOCKSTEP_SEEDS),\
	  $(call lockstep_run,release/base,$(LOCKSTEP_RELEASE_RTL),$(RTL),$(test),$(seed),$(LOCKSTEP_RELEASE_RESULT)) \
	  $(call lockstep_run,release/eco,$(LOCKSTEP_RELEASE_RTL),$(ECO_RTL),$(test),$(seed),$(LOCKSTEP_RELEASE_RESULT)))) \
	$(call lockstep_total,$(LOCKSTEP_RELEASE_RESULT))

# Compare release 1.3 with the final netlists of both revisions, scan_en held at 0 by the bench and scan_out
# left out, as in lockstep-netlist
LOCKSTEP_RELEASE_NETLIST_RESULT := $(LOCKSTEP_RELEASE_HOME)/netlist_result.txt

lockstep-release-netlist: $(LOCKSTEP_RELEASE_HOME)/reference/cib.sv $(LOCKSTEP)/bench/cib_tb.sv $(LOCKSTEP)/sim/cells.f
	@$(call lockstep_release_header,$(LOCKSTEP_RELEASE_NETLIST_RESULT),final netlists)
	@failed=0; runs=0; \
	for netlist in $(LOCKSTEP_RELEASE_BASE_NETLIST) $(LOCKSTEP_RELEASE_ECO_NETLIST) $(LOCKSTEP_RELEASE_LANE_NETLIST); do \
	  test -f $$netlist || echo "No netlist $$netlist" | tee -a $(LOCKSTEP_RELEASE_NETLIST_RESULT); \
	done; \
	$(foreach test,$(LOCKSTEP_TESTS),$(foreach seed,$(LOCKSTEP_NETLIST_SEEDS),\
	  $(call lockstep_run,release/base_netlist,$(LOCKSTEP_RELEASE_RTL),$(LOCKSTEP_PACKAGES) \
	    $(LOCKSTEP_RELEASE_BASE_NETLIST) $(LOCKSTEP_RELEASE_LANE_NETLIST),$(test),$(seed),\
	    $(LOCKSTEP_RELEASE_NETLIST_RESULT),+lockstep_skip_scan) \
	  $(call lockstep_run,release/eco_netlist,$(LOCKSTEP_RELEASE_RTL),$(LOCKSTEP_PACKAGES) \
	    $(LOCKSTEP_RELEASE_ECO_NETLIST) $(LOCKSTEP_RELEASE_LANE_NETLIST),$(test),$(seed),\
	    $(LOCKSTEP_RELEASE_NETLIST_RESULT),+lockstep_skip_scan))) \
	$(call lockstep_total,$(LOCKSTEP_RELEASE_NETLIST_RESULT))

# Compare a release reference with one deliberate change with the base RTL, where the comparison must fail
LOCKSTEP_RELEASE_CASE := $(LOCKSTEP_RELEASE_HOME)/case
$(eval $(call lockstep_release_reference,$(LOCKSTEP_RELEASE_CASE)/reference,tests/cases/lockstep_release.sed))

lockstep-release-case: $(LOCKSTEP_RELEASE_CASE)/reference/cib.sv $(LOCKSTEP)/bench/cib_tb.sv $(LOCKSTEP)/sim/cells.f
	@rm -f $(LOCKSTEP_RELEASE_CASE)/result.txt $(LOCKSTEP_RELEASE_CASE)/mixed_1.log
	@failed=0; runs=0; \
	$(call lockstep_run,release/case,$(addprefix $(LOCKSTEP_RELEASE_CASE)/reference/,$(LOCKSTEP_RELEASE_ORDER)),\
	  $(RTL),mixed,1,$(LOCKSTEP_RELEASE_CASE)/result.txt) \
	if [ $$failed -eq 1 ] && grep -q '^LOCKSTEP MISMATCH' $(LOCKSTEP_RELEASE_CASE)/mixed_1.log; then \
	  echo "pass  lockstep_release: $$(grep -m1 '^LOCKSTEP cycles' $(LOCKSTEP_RELEASE_CASE)/mixed_1.log)"; \
	else \
	  echo "FAIL  lockstep_release: the changed release reference was not told apart"; \
	  exit 1; \
	fi
