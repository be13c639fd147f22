# Lane clock tree settings

export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(WORK_HOME)/constraints.sdc
export CTS_MAX_SKEW = 25
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1
export MACRO_GATE_CELL = ICGx4_ASAP7_75t_R
export MACRO_GATE_TAP = root
export MACRO_GATE_CLOCK = clk
export MACRO_TAP_CELL = BUFx12f_ASAP7_75t_R
