# Dordogne-CIB lane partition: the specification's limits
kind = "block"
kit = "asap7"

# Twice the planned 22,000 cells of one lane
cells = 44000

[limits]
# Half of the 3% static drop, the top level takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline fixed at RTL freeze: 53% utilization in a square core, 95.58 um die
[[goal]]
figure = "die_area_um2"
max = 9136
