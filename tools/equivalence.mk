# Equivalence check

EQUIVALENCE_TOOL := eqcheck
EQUIVALENCE_WALL_SECONDS ?= 600
empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = [$(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))]

# Write the reference of a level from the RTL: top, file, black boxes, ports to leave out, libraries
define equivalence_reference
mkdir -p $(dir $(2)) && \
$(SYNTHESIS_TOOL) ref --top $(1) $(addprefix --lib ,$(5)) $(addprefix --blackbox ,$(3)) \
  $(addprefix --remove-port ,$(4)) -o $(2) --findings $(basename $(2)).findings $(RTL)
endef

# Prove a netlist equal to its reference: work folder, top, clocks, inputs held as NAME=VALUE, libraries.
# The tool refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with the reference and the netlist in inputs/ below it. Only exit 0 is a proof.
define equivalence_check
printf '%s\n' \
  "input_paths:" \
  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/$(2).v', 'inputs/reference.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: $(call quoted_list,$(5))" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: $(call quoted_list,$(3))" \
  "constants: {$(subst =,: ,$(subst $(space),$(comma) ,$(4)))}" \
  "threads: $(NUM_CORES)" \
  "budget_wall_s: $(EQUIVALENCE_WALL_SECONDS)" \
  "report_json: 'report.json'" \
  "log_file: 'equivalence.log'" > $(1)/job.yaml && \
cd "$$(realpath $(1))" && $(EQUIVALENCE_TOOL) --config job.yaml 2>&1 | tee run.log | tail -n 20; \
status=$${PIPESTATUS[0]}; cd "$(CURDIR)"; \
echo "Equivalence check of $(2) ended with exit $$status"; test $$status -eq 0
endef
