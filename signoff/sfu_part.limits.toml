kind = "block"
kit = "asap7"
cells = 168000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeregfile_128x64 = 2.0

[[goal]]
figure = "bench_chain_hop_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 24103
