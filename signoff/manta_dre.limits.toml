kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# main clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# main clock, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# APB clock, asynchronous to clk, and its scan shift
[[timing.clock]]
name = ["apb_pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# link ports: snoop request and response, read request, read data
[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# descriptor port
[[timing.port]]
name = ["dsc_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# APB port, timed to apb_pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# one descriptor per cycle, sustained
[[goal]]
figure = "bench_desc_per_cycle"
min = 1.0

# snoop request accepted to snoop response valid
[[goal]]
figure = "bench_snoop_latency_max"
max = 8

# read data accepted to first descriptor valid, staging queue empty
[[goal]]
figure = "bench_data_latency_max"
max = 11

# outline from the partitions at 52% and 50% utilization, channels and the north strip
[[goal]]
figure = "die_area_um2"
max = 147000

# outline about 2:1
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
