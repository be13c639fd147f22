# Top level sign-off
include = "signoff/cib.limits.toml"
design = "design.json"

[files]
synth = "build/cib/synth/cib.v"
def = "build/cib/final/cib.def"
gds = "build/cib/final/cib.gds"

# Release 1.1 outline: the lane column's height and a die at most 151.4 um wide
[[goal]]
figure = "die_area_um2"
max = 62000

# Release 1.2 speed grade: clk at 0.909 ns (1.1 GHz). The figure period_ns is the first clock's, clk's.
[[goal]]
figure = "period_ns"
max = 0.909

# lite_clk, clk divided by two
[[goal]]
figure = "period_lite_clk_ns"
max = 1.818

# Release 1.4 power: the block in the sign-off workload, 5% below release 1.3's 143.8 mW
[[goal]]
figure = "power_mw"
max = 136.6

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

# Record stream bits above the record fields are zero by definition
[[allow]]
what = "constant_output"
names = ["m_axis_rec_tdata[100]", "m_axis_rec_tdata[101]", "m_axis_rec_tdata[102]", "m_axis_rec_tdata[103]", "m_axis_rec_tdata[104]", "m_axis_rec_tdata[105]", "m_axis_rec_tdata[106]", "m_axis_rec_tdata[107]", "m_axis_rec_tdata[108]", "m_axis_rec_tdata[109]", "m_axis_rec_tdata[110]", "m_axis_rec_tdata[111]", "m_axis_rec_tdata[112]", "m_axis_rec_tdata[113]", "m_axis_rec_tdata[114]", "m_axis_rec_tdata[115]", "m_axis_rec_tdata[116]", "m_axis_rec_tdata[117]", "m_axis_rec_tdata[118]", "m_axis_rec_tdata[119]", "m_axis_rec_tdata[120]", "m_axis_rec_tdata[121]", "m_axis_rec_tdata[122]", "m_axis_rec_tdata[123]", "m_axis_rec_tdata[124]", "m_axis_rec_tdata[125]", "m_axis_rec_tdata[126]", "m_axis_rec_tdata[127]"]
reason = "the record stream's bits 127 to 100 carry no field and are always zero"

# Every accepted transfer is answered OKAY
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "the register port answers every transfer OKAY, so both responses are constant"

# Register bits that hold nothing, and byte lanes within a word
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are 32-bit words, so address bits 1 and 0 select nothing, and write data bits outside the CONTROL and INJECT fields (bits 0 to 4 and 8) and the strobes of bytes 2 and 3 have no register bit to write"
