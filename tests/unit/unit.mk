# Unit benches

.PHONY: unit check-cases-unit

UNIT := build/unit
UNIT_BENCHES := cib_lane_tb cib_control_tb cib_read_engine_tb
UNIT_MODELS := $(wildcard models/fakeregfile_*.sv)
UNIT_RTL := $(RTL)

# Pass line of each bench, which it prints only when every check passed
UNIT_PASS_cib_lane_tb := ^cib_lane_tb PASS at cycle
UNIT_PASS_cib_control_tb := ^cib_control_tb: [1-9][0-9]* passed, 0 failed$$
UNIT_PASS_cib_read_engine_tb := ^PASS: [0-9]+ packets

$(UNIT)/sim/cells.f: $(UNIT_MODELS)
	@$(call simulation_cells,$(UNIT)/sim,$(UNIT_MODELS))

# Run one bench and print its line: bench, RTL files, log. A bench passes when the simulator exits 0
# and the log holds its pass line.
define unit_run
mkdir -p $(dir $(3)); \
start=$$(date +%s%N); \
{ $(call gate_simulation,$(UNIT)/sim,$(1),$(2) tests/unit/$(1).sv,$(3)); } > /dev/null 2>&1; status=$$?; \
tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
line=$$(grep -E -m1 '$(UNIT_PASS_$(1))' $(3)); \
if [ $$status -eq 0 ] && [ -n "$$line" ]; then \
  printf 'pass  %-20s %4d.%d s  %s\n' $(1) $$((tenths / 10)) $$((tenths % 10)) "$$line"; \
else \
  printf 'FAIL  %-20s %4d.%d s  exit %d, %s\n' $(1) $$((tenths / 10)) $$((tenths % 10)) $$status "$${line:-no pass line}"; \
  grep -E -m5 'ERROR|FAIL|Error|error:' $(3) | cut -c1-200; \
  failed=$$((failed + 1)); \
fi;
endef

unit: $(UNIT)/sim/cells.f $(UNIT_RTL) $(addprefix tests/unit/,$(addsuffix .sv,$(UNIT_BENCHES)))
	@rm -f $(UNIT)/*.log
	@failed=0; \
	$(foreach bench,$(UNIT_BENCHES),$(call unit_run,$(bench),$(UNIT_RTL),$(UNIT)/$(bench).log)) \
	echo "unit: $$(( $(words $(UNIT_BENCHES)) - failed )) passed, $$failed failed, logs in $(UNIT)"; \
	test $$failed -eq 0

# The lane bench on a copy of the read port whose empty read returns the syndrome stage's word, where the
# review cases must fail, and on the RTL, where it must pass
UNIT_CASES := $(UNIT)/cases
UNIT_EMPTY_READ := $(UNIT_CASES)/empty_read/cib_lane_read.sv
UNIT_EMPTY_READ_RTL := $(filter-out rtl/cib_lane_read.sv,$(UNIT_RTL)) $(UNIT_EMPTY_READ)

$(UNIT_EMPTY_READ): rtl/cib_lane_read.sv tests/cases/unit_empty_read.sed
	@mkdir -p $(@D)
	sed -f tests/cases/unit_empty_read.sed $< > $@
	@if cmp -s $< $@; then echo "tests/cases/unit_empty_read.sed changed nothing in $<"; rm -f $@; exit 1; fi

unit_case = $(call gate_simulation,$(UNIT)/sim,cib_lane_tb,$(1) tests/unit/cib_lane_tb.sv,$(UNIT_CASES)/$(2).sim.log) && \
  grep -E -m1 '$(UNIT_PASS_cib_lane_tb)' $(UNIT_CASES)/$(2).sim.log

check-cases-unit: CASE_LOGS := $(UNIT_CASES)
check-cases-unit: $(UNIT)/sim/cells.f $(UNIT_EMPTY_READ) $(UNIT_RTL) tests/unit/cib_lane_tb.sv
	@mkdir -p $(UNIT_CASES)
	@passed=0; failed=0; \
	$(call run_case,unit_lane,,$(call unit_case,$(UNIT_RTL),unit_lane)) \
	$(call run_case,unit_empty_read,DR-46 FAIL,$(call unit_case,$(UNIT_EMPTY_READ_RTL),unit_empty_read)) \
	echo "check-cases-unit: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
