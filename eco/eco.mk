# Discard ECO revision

ECO_SOURCE := build/eco/source
ECO := build/cib_eco
ECO_RESULTS := $(ECO)/results/asap7/cib/eco
ECO_RTL = $(wildcard $(ECO_SOURCE)/rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(ECO_SOURCE)/rtl/*.sv))
ECO_COPIED := rtl tb models tests constraints design.json designs

.PHONY: eco-source synth-eco eco final-eco

# Copy the checkout's sources and apply the patch to the copy, so that the base stays as it is
eco-source: $(ECO_SOURCE)/patched

$(ECO_SOURCE)/patched: eco/discard.patch $(RTL) $(wildcard tb/*.sv models/*.sv)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --forward < eco/discard.patch
	touch $@

# Synthesize the patched RTL with the base settings, only as the reference for equivalence
synth-eco: $(ECO)/synth/cib.v

$(ECO)/synth/cib.v: RTL = $(ECO_RTL)
$(ECO)/synth/cib.v: $(ECO_SOURCE)/patched $(TOP_SDC) $(PERIOD_FILE) $(LANE_VIEWS)/cib_lane_slow.lib tools/synth.tcl tools/tools.mk
	$(call synthesize,cib,$(ECO)/synth,$(abspath $(TOP_SDC)),$(RAM_64_LIB) $(abspath $(LANE_VIEWS)/cib_lane_slow.lib),\
	  $(RAM_64_LEF) $(abspath $(LANE_VIEWS)/cib_lane.lef),cib_lane)

# The rule's changed cones, synthesized on the functions of the spare cells alone (the hold delay
# cell is kept for repair)
SPARE_MIXES := $(shell sed -n 's/^export SPARE_[A-Z]*_MIX = //p' flow/cib/config.mk)
CONES_FUNCTIONS := $(filter-out HB% 0 1 2 3 4 5 6 7 8 9,$(sort $(SPARE_MIXES)))
ECO_CONES := $(ECO)/cones/cib_discard_cones.v

$(ECO_CONES): eco/discard_cones.sv eco/discard_cones.sdc tools/eco_cones.tcl tools/tools.mk flow/cib/config.mk
	$(call synthesize_cones,cib_discard_cones,eco/discard_cones.sv,eco/discard_cones.sdc,$(CONES_FUNCTIONS),$@)

# The ECO itself: a metal-only edit of the routed base top, which binds the cones' gates to spare cells
# and routes the nets that it changed. The flow's finishing stage then writes its GDS.
# A late gate takes an SLVT spare unless another spare is nearer by more than ECO_VT_REACH um. A new net
# over ECO_BUFFER_SPAN um gets a spare buffer within ECO_BUFFER_REACH um of its driver and the wider
# wires of M6 and M7 (6 ps more on the loop than M5 to M7). Spare delay cells pad every end under
# ECO_HOLD_MARGIN ps of hold slack on the extraction of the detailed routes (ECO_RCX_RULES, every net
# priced), timed in the func and shift modes at SS and FF (DR-44). The margin is kept for the spread
# between that view and sign-off's. On paths of one clock it is small: the scan input behind
# discard_set read 2.2 ps there and 2.4 ps at sign-off. Ends from lite_clk to clk, whose clock
# paths share nothing, get ECO_CROSSING_HOLD_MARGIN: the CONTROL bit's spare flop read 18.2 ps there
# and 7.8 ps at sign-off, which times clk's port and tree at FF 9 ps later, and 3.8 ps at sign-off on
# a later base.
ECO_BUFFER_SPAN := 40
ECO_BUFFER_REACH := 15
ECO_VARIABLES := PLATFORM_DIR=$(PLATFORM_DIR) ECO_THREADS=$(NUM_CORES) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
  MIN_CLK_ROUTING_LAYER=M4 ECO_ERROR_BIT=112 ECO_TRUNCATED_BIT=113 ECO_VT_REACH=4 ECO_BUFFER_SPAN=$(ECO_BUFFER_SPAN) ECO_BUFFER_REACH=$(ECO_BUFFER_REACH) ECO_LONG_LAYERS=M6-M7 ECO_HOLD_MARGIN=5 ECO_CROSSING_HOLD_MARGIN=20 ECO_SETUP_MARGIN=5 ECO_HOLD_BUFFER_DELAY=15 ECO_HOLD_GUARD=10 \
  ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

eco: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(TOP_RESULTS)/6_final.odb $(TOP)/scan_chains.txt $(ECO_CONES) eco/discard.tcl eco/eco.mk
	mkdir -p $(@D)
	$(call layout_script,eco/discard.tcl,$(ECO)/eco.log,$(ECO_VARIABLES) ECO_START_DB=$< ECO_DB=$@ \
	  ECO_CHAINS_IN=$(TOP)/scan_chains.txt ECO_CHAINS_OUT=$(ECO)/scan_chains.txt ECO_FIGURES=$(ECO)/eco_figures.txt \
	  ECO_BINDING=$(ECO)/eco_binding.txt ECO_CONES=$(ECO_CONES) ECO_DRC_REPORT=$(ECO)/eco_drc.rpt \
	  ECO_ROUTE_TCL=$(abspath tools/eco_route.tcl) ECO_LIBS="$(call top_libs,slow)" ECO_FAST_LIBS="$(call top_libs,fast)" \
	  ECO_SDC=$(TOP_SDC))
	cp $(TOP_SDC) $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb flow/cib/finish.mk
	$(call layout_flow,$(ECO),flow/cib/config.mk,FLOW_VARIANT=eco LOOP_RESERVE=0 do-finish do-gds)

$(eval $(call final_files,$(ECO),$(ECO_RESULTS),cib,$(RAM_64_LEF) $(abspath $(LANE_VIEWS)/cib_lane.lef)))

final-eco: $(ECO)/final/cib.def $(ECO)/final/cib.gds $(ECO)/final.png $(ECO)/synth/cib.v $(ECO)/report_loop.txt

# Decision loop of each revision at the slow corner. The base must keep 100 ps for the ECO.
define loop_report
$(1)/report_loop.txt: $(2)/6_final.odb $(TOP_SDC) $(PERIOD_FILE) flow/scripts/report_loop.tcl
	$$(call layout_script,flow/scripts/report_loop.tcl,$$@,REPORT_DB=$(2)/6_final.odb REPORT_SDC=$(TOP_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT_LIBS="$$(call top_libs,slow)" LOOP_MARGIN=$(3))
endef
$(eval $(call loop_report,$(TOP),$(TOP_RESULTS),100))
$(eval $(call loop_report,$(ECO),$(ECO_RESULTS),))

.PHONY: report-loop
report-loop: $(TOP)/report_loop.txt $(ECO)/report_loop.txt
