kind = "block"
kit = "asap7"
cells = 42000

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
fakeram7_64x256 = 3.0
fakeram7_128x64 = 1.5
fakeram_32x46 = 0.8

# four 64x256 data, four 32x46 tag and one 128x64 check-bit macros
[[goal]]
figure = "macro_area_um2"
min = 6857.0
