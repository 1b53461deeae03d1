include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.bumps.toml"]
design = "build/eco/src/designs/mlse_top.json"

# The top is laid out from the release sources (eco/) around the ECO'd lane,
# whose routed views it takes. Each corner's Liberty holds the lane's func and
# shift views in one cell (flow/top/lane_view.py), because the timer takes one
# view a corner for every mode. CI places no lane to the end, so its early run
# clears them and the lane stands as a box with its RTL's ports.
[vars]
lane_lef = "build/eco/lane/abstract/mlse_lane.lef"
lane_lib_slow = "build/top/views/mlse_lane_modes_slow.lib"
lane_lib_typical = "build/top/views/mlse_lane_modes_typical.lib"
lane_lib_fast = "build/top/views/mlse_lane_modes_fast.lib"

[files]
synth = "build/top/synth/mlse_top.v"
def = "build/top/final/mlse_top.def"
gds = "build/top/final/mlse_top.gds"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops are swapped in and stitched by location in layout; the RTL ties scan_out low."

[[mode]]
name = "func"
sdc = ["constraints/mlse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "mlse_lane"
lef = "$lane_lef"
gds = "build/eco/lane/final/mlse_lane.gds"
lib = { slow = "$lane_lib_slow", typical = "$lane_lib_typical", fast = "$lane_lib_fast" }

[[timing.port]]
name = ["scan_in[0]", "scan_out[0]", "scan_in[8]", "scan_out[8]", "scan_in[16]", "scan_out[16]", "scan_in[24]", "scan_out[24]", "scan_in[32]", "scan_out[32]", "scan_in[40]", "scan_out[40]", "scan_in[48]", "scan_out[48]", "scan_in[56]", "scan_out[56]"]
modes = ["func"]
input_ns = [0.0, 0.931]
output_ns = [0.0, 0.931]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.282]
output_ns = [0.0, 0.282]

[[timing.port]]
name = ["adc_data_*"]
modes = ["shift"]
input_ns = [3.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "Responses are OKAY or SLVERR only, so bit 0 of each is always 0."

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "Registers are 32-bit words, and address bits 1 and 0 are ignored."

# CROSSINGS
# The lanes' own reset pins come first: their synchronizers lie inside the lane,
# whose own run checks them.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst_n_*"]
to = ["u_lane_*.core_rst_n", "u_lane_*.adc_rst_n"]
reason = "Reset ports wired straight to the lanes' reset pins; inside a lane they reach only reset synchronizers."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "Asynchronous reset ports, which clear only the first two stages of the top's reset synchronizers. Two plain flip-flops follow each, so the reset asserts and releases on its own clock, and the AXI handshakes see cfg_rst_n only through them."

# RELEASE 1.1
# Power on the workload: the lanes' 8% carried through from release 1.0
# (222.7 mW, top_signoff_5), with no rise in the top's own share.
[[goal]]
figure = "power_mw"
max = 208.0
