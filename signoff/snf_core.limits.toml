kind = "block"
kit = "asap7"
# planned 26,000 cells (LANES = 4); ceiling at twice the plan
cells = 52000

[timing]

# core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the partition's share of the 3% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_32x46 = 0.8

# outline at the specification's 53% utilisation (cells, taps and macros
# over the core): 19,523 um2 of them at LANES = 5
[[goal]]
figure = "die_area_um2"
max = 36840
