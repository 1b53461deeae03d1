kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["cfg_clk*"]
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["adc_fclk*"]
modes = ["func"]
period_ns = 3.10303
uncertainty_ns = [0.010, 0.065]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.065]

[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [0.600, 0.952]
both_edges = true
against = "pin"

[[timing.port]]
name = ["frm_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[goal]]
figure = "bench_decisions_per_kcycle"
min = 9650

[[goal]]
figure = "bench_latency_cycles"
max = 104

# Outline at RTL freeze: eight lanes in a row at 5.184 um channels, the port buffer band and the SRAM strip.
# 54% utilization of the top's own cells cannot be reached in the required floorplan, so this is the smallest outline that it allows.
[[goal]]
figure = "die_area_um2"
max = 141031
