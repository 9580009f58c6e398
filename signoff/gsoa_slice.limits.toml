# ring slice partition, placed once per shader cluster
kind = "block"
kit = "asap7"
cells = 18000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeregfile_32x46 = 2.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze: counted area at 46%
[[goal]]
figure = "die_area_um2"
max = 5000
