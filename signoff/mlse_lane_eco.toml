include = ["signoff/mlse_lane.limits.toml", "signoff/mlse_lane.feeds.toml"]
design = "build/eco/src/designs/mlse_lane.json"

# Release 1.2 is 1.1's routed lane with the output hold wired from spare cells
# (eco/, flow/lane/eco_hold.tcl). The reference netlist is the patched RTL
# synthesized again.
[files]
synth = "build/eco/lane/synth/mlse_lane.v"
def = "build/eco/lane/final/mlse_lane.def"
gds = "build/eco/lane/final/mlse_lane.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops are swapped in and stitched by location in layout; the RTL ties scan_out low."

[[mode]]
name = "func"
sdc = ["constraints/mlse_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_lane.shift.sdc"]

[[timing.port]]
name = ["tbl_wr_*", "tbl_swap", "ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["frm_*", "tap_*", "tbl_ready", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_ns = [0.0, 1.241]
output_ns = [0.0, 1.241]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["adc_data*"]
modes = ["shift"]
input_ns = [4.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_adc_reset.u_sync.stage2"]
reason = "The FIFO's Gray write pointer and the write side's reset release each enter core_clk through a two-flop synchronizer."

[[crossing]]
scheme = "reset"
from = ["adc_rst_n", "core_rst_n"]
reason = "Asynchronous reset ports, which clear only reset and pointer synchronizers that release on their own clock."

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].stored"]
to = ["u_distributor.bus_data"]
reason = "FIFO words are written on adc_fclk and read on core_clk only after the synchronized Gray write pointer shows them written."

# METAL-ONLY CHANGE
# Only wires on M1 to M4 may change. M5 and above hold the supply grid and the
# M6 tracks that the top reserves, and V4 lands on M5.
[frozen]
start = "build/lane/final/mlse_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6"]
reason = "Release 1.2 is a metal-only ECO of the routed lane of release 1.1."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The touched nets: the hold flop's input and output, the two repeated copies
# of its output, the two gated valids and their NAND outputs, the overrun and
# reset nets that the hold taps, the two valid logic nets that now end at the
# NANDs, and the tie nets of the five spare groups used (runs/eco_lane_2.rst).
[[goal]]
figure = "nets_rerouted"
max = 17

# RELEASE 1.1
# Power on the workload at least 8% below release 1.0 (22.74 mW, lane_signoff_4).
[[goal]]
figure = "power_mw"
max = 20.9
