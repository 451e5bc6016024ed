# Aeolian-WGE top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic 18,500 cells, tiles excluded; the ceiling is twice that
cells = 37000

[limits]
# share of the 3% static drop budget per rail; the tile holds the other 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the SRAM models carry no power
[power]
macro_mw = { fakeram_256x64 = 1.8, fakeregfile_128x64 = 1.8 }

[timing]
# bound on every crossing between clk and ring_clk and on the reset inputs
max_delay_ns = 0.889

# compute clock, 1.125 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# register ring clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# stream ports toward the cluster router: inputs 360 ps, outputs 440 ps
[[timing.port]]
name = ["x_*", "dy_*", "dw_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# register ring ports
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# every other port in functional mode is held to the router budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# scan shift from the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained workload: one MAC per lane per cycle on at least 90% of cycles
[[goal]]
figure = "bench_mac_utilization_pct"
min = 90.0

# outline at RTL freeze: the L of a 443.96 um box less its north-east quarter, from the tile blocks,
# 12 um channels and the hub bars
[[goal]]
figure = "die_area_um2"
max = 147830.0
