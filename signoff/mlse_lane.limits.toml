kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["adc_fclk"]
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

[[goal]]
figure = "bench_decisions_per_kcycle"
min = 9650

# Outline at RTL freeze: 58% starting utilization of the frozen netlist, core rounded to rows and sites
[[goal]]
figure = "die_area_um2"
max = 14433
