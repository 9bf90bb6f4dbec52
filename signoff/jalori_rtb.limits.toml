# Jalori-RTB: the specification's sign-off limits for the flat block
kind = "block"
kit = "ihp-sg13g2"
cells = 66000                      # ceiling: twice the planned 33,000 cells

[limits]
derate_percent = 5                 # OCV on cells and nets
ir_drop_pct = 2                    # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # the chip grid is met on TopMetal2

# Clocks: functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

# Clocks: scan shift at 20 MHz
[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# Port budgets: functional mode, counted from the mean clock arrival
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["up_*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Throughput and latency, from the sustained workload's FIGURE lines
[[goal]]
figure = "bench_cycles_per_point"
max = 8

[[goal]]
figure = "bench_max_latency_cycles"
max = 30

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline, fixed at RTL freeze: 53% utilization at 1.6:1 gives a die of
# 3,024.48 x 1,890.00 um (5,716,267 um2) around a core of 2,964.00 x 1,829.52 um
[[goal]]
figure = "die_area_um2"
min = 5700000
max = 5720000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.584
max = 1.616
