# Gate-level simulation

SIMULATOR := poppy
SIMULATION_THREADS ?= 4
SIMULATION_SEED ?= 1
KIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell

# List the kit's cell models for a netlist run, in a folder of the run: folder, more model files.
# The simulator takes a primitive only once and before its first instance, so the primitives go
# into a file of their own ahead of the cells. The kit models RVT alone, so LVT and SLVT copies
# are made by renaming the cells.
define simulation_cells
mkdir -p $(1)/cells && \
awk '/^primitive /{keep=1} keep{print} /^endprimitive/{keep=0}' $(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  > $(1)/cells/primitives.v && \
for model in $(KIT_CELL_MODELS)/asap7sc7p5t_*.v; do \
  name=$$(basename $$model); \
  awk '/^primitive /{skip=1} !skip{print} /^endprimitive/{skip=0}' $$model > $(1)/cells/$$name; \
  for vt in L SL; do \
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $(1)/cells/$$name > $(1)/cells/$${name%.v}_$$vt.v; \
  done; \
done && \
( echo "-v $(abspath $(1))/cells/primitives.v"; \
  ls $(abspath $(1))/cells/asap7sc7p5t_*.v | sed 's/^/-v /'; \
  for model in $(2); do echo "-v $(abspath $$model)"; done ) > $(1)/cells.f
endef

# Run a netlist from X with the cell models, without the models' zero delays: folder, top, files, log
define gate_simulation
$(SIMULATOR) sim -nospecify --threads $(SIMULATION_THREADS) --seed $(SIMULATION_SEED) -f $(1)/cells.f \
  $(3) --top $(2) 2>&1 | tee $(4); \
test $${PIPESTATUS[0]} -eq 0
endef

# Run a netlist with the cell models and dump every signal, the cells' pins included, to a VCD for power:
# folder, top, files, VCD, log. The simulator's time precision is raised to 100 fs for the run, so that a
# half period of 0.4545 ns stays exact: at the locked bench's 1 ps it rounds to 0.455 ns, a 0.910 ns clock.
SIMULATION_DUMP_TIMESCALE := 1ns/100fs

define activity_simulation
$(SIMULATOR) sim -nospecify --threads $(SIMULATION_THREADS) --seed $(SIMULATION_SEED) \
  --timescale-override $(SIMULATION_DUMP_TIMESCALE) -f $(1)/cells.f $(3) --top $(2) -vcd $(4) 2>&1 | tee $(5); \
test $${PIPESTATUS[0]} -eq 0
endef
