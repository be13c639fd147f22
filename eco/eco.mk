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

# The ECO's repair is timed at SS and FF. Its hold margin is small, since the repair pads every end that
# meets hold by less than the margin, and each hold buffer counts against the 300 cells.
ECO_HOLD_MARGIN := -0.001

# The ECO itself: a netlist, placement and routing edit of the routed base top, whose clock tree,
# pins and outline stay. The flow's finishing stage then fills it and writes its GDS.
ECO_VARIABLES := PLATFORM_DIR=$(PLATFORM_DIR) ECO_THREADS=$(NUM_CORES) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
  MIN_CLK_ROUTING_LAYER=M4 DETAILED_ROUTE_END_ITERATION=40 ECO_VT_SWAP_TCL=$(abspath flow/scripts/vt_swap.tcl) ECO_SLVT_SHARE=0.20 ECO_HOLD_GUARD=8 ECO_ERROR_BIT=112 ECO_TRUNCATED_BIT=113 \
  FILL_CELLS="$(foreach vt,R L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ \
  DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))"

eco: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(TOP_RESULTS)/6_final.odb $(TOP)/scan_chains.txt eco/discard.tcl eco/eco.mk \
  flow/scripts/vt_swap.tcl
	mkdir -p $(@D)
	$(call layout_script,eco/discard.tcl,$(ECO)/eco.log,$(ECO_VARIABLES) ECO_START_DB=$< ECO_DB=$@ \
	  ECO_CHAINS_IN=$(TOP)/scan_chains.txt ECO_CHAINS_OUT=$(ECO)/scan_chains.txt ECO_FIGURES=$(ECO)/eco_figures.txt ECO_DRC_REPORT=$(ECO)/eco_drc.rpt ECO_ROUTE_TCL=$(abspath tools/eco_route.tcl) \
	  ECO_LIBS="$(call top_libs,slow)" ECO_FAST_LIBS="$(call top_libs,fast)" ECO_SDC=$(TOP_SDC) \
	  ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))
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
