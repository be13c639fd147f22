# Top level sign-off
include = "signoff/cib.limits.toml"
design = "design.json"

[files]
synth = "build/cib/synth/cib.v"
def = "build/cib/final/cib.def"
gds = "build/cib/final/cib.gds"

[[mode]]
name = "func"
sdc = ["constraints/cib.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cib.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "cib_lane"
lef = "build/cib_lane/views/cib_lane.lef"
gds = "build/cib_lane/final/cib_lane.gds"
lib = { slow = "build/cib_lane/views/cib_lane_slow.lib", typical = "build/cib_lane/views/cib_lane_typical.lib", fast = "build/cib_lane/views/cib_lane_fast.lib" }

# Raw reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
