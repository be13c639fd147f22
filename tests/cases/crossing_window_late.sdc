# Bad input of the crossing window report (tests/checks/crossing_window.tcl): sourced after the sign-off run's SDC, it
# makes lite_clk arrive 50 ps late at its pin. The session then no longer times what the run timed, and the report
# must stop.
set_clock_latency -source 50 [get_clocks lite_clk]
