kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# macro power for static IR drop
[power.macro_mw]
fakeregfile_64x64 = 1.5
fakeregfile_128x64 = 1.5

# two 64x64 context and two 128x64 staging two-port macros
[[goal]]
figure = "macro_area_um2"
min = 1029.9
