kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# The slice outline at 54% utilization from the frozen netlist (98.328 um square).
[[goal]]
figure = "die_area_um2"
max = 9668.4
