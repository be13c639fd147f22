# Lane partition sign-off
include = "signoff/cib_lane.limits.toml"
design = "designs/cib_lane.json"

[files]
synth = "build/cib_lane/synth/cib_lane.v"
def = "build/cib_lane/final/cib_lane.def"
gds = "build/cib_lane/final/cib_lane.gds"

# Release 1.2 speed grade: clk at 0.909 ns (1.1 GHz). The figure period_ns is the first clock's, clk's.
[[goal]]
figure = "period_ns"
max = 0.909

[[mode]]
name = "func"
sdc = ["constraints/cib_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cib_lane.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The egress FIFO's macro, needed by the top's bench in which the lane is tested
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Lane edge budgets: every lane port is registered on both sides of the
# edge, so the top register and its wire take 0.6 ns of the cycle and the
# lane keeps the rest. Ingress adds 0.1 ns of west channel to the top's 0.4 ns.
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
