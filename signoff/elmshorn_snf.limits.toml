kind = "block"
kit = "asap7"
# planned 14,000 cells of the top's own logic; ceiling at twice the plan
cells = 28000

[timing]

# core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.030]

# APB clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# sensor stream, 470 ps outside each way
[[timing.port]]
name = "sensor_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# spike stream, 470 ps outside each way
[[timing.port]]
name = "spike_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# APB, 4.5 ns outside each way
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# the top's share of the 3% static drop
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

# accumulate phase of one step: 1,024 events over full synapse memory
[[goal]]
figure = "bench_step_cycles"
max = 700

# outline of four partitions at 53% utilisation, the hub and the channels,
# six to one
[[goal]]
figure = "die_area_um2"
max = 173600
