# Dordogne-CIB top level: the specification's limits
kind = "block"
kit = "asap7"

# Twice the planned 16,000 cells of the top's own logic
cells = 32000

# The AXI4-Lite clock is divided from the core clock, rising edges aligned
related_clocks = [["clk", "lite_clk"]]

[limits]
# Half of the 3% static drop, each lane takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeregfile_64x64 = 0.8

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ingress from the MAC and time-stamper
[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"

# Egress to the DMA engine
[[timing.port]]
name = ["m_axis_pkt_tready", "m_axis_rec_tready"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 4.0

# Register port, from fabric across the die
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan shift from the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every other port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency, printed by the testbench
[[goal]]
figure = "bench_line_rate_pct"
min = 100

[[goal]]
figure = "bench_drain_rate_pct"
min = 100

[[goal]]
figure = "bench_idle_latency_cycles"
max = 13

# Outline fixed at RTL freeze: the lane column with its 5.4 um channels, 180.90 x 409.32 um die
[[goal]]
figure = "die_area_um2"
max = 74046
