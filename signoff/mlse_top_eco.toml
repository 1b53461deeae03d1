include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.bumps.toml"]
design = "build/eco/src/designs/mlse_top.json"

# Release 1.2's configuration of the top, which ran at commit 8fe4148 and is
# no longer built: release 1.2 kept the top's database of 1.1, whose DEF is
# copied beside the GDS merged again with the ECO'd lane, and took the lane's
# new views.
[vars]
lane_lef = "build/eco/lane/abstract/mlse_lane.lef"
lane_lib_slow = "build/eco/lane/abstract/mlse_lane_slow.lib"
lane_lib_typical = "build/eco/lane/abstract/mlse_lane_typical.lib"
lane_lib_fast = "build/eco/lane/abstract/mlse_lane_fast.lib"

[files]
synth = "build/eco/top/synth/mlse_top.v"
def = "build/eco/top/final/mlse_top.def"
gds = "build/eco/top/final/mlse_top.gds"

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
reason = "Asynchronous reset ports, which clear only the top's reset synchronizers and the cfg port flag, all released on their own clock."

# UNCHANGED DATABASE
# The top's DEF of 1.2 is 1.1's, byte for byte, and the frozen check refuses a
# start that equals the final layout ("frozen.start is the final layout
# itself"). It therefore starts from 1.1's routed netlist, which judges the
# ports, netlist, clock tree and logic. make eco-top-unchanged holds the DEF
# itself, and so placement, pins, outline and every layer, to 1.1's.
[frozen]
start = "build/top/final/mlse_top.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "Release 1.2 changes only the lanes, whose new views the top's database of release 1.1 takes as it is."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# RELEASE 1.1
# Power on the workload: the lanes' 8% carried through from release 1.0
# (222.7 mW, top_signoff_5), with no rise in the top's own share.
[[goal]]
figure = "power_mw"
max = 208.0
