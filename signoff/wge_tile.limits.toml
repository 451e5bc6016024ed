# Aeolian-WGE MAC tile: the specification's limits for the hardened partition
kind = "block"
kit = "asap7"

# planned size 27,000 cells; the ceiling is twice that
cells = 54000

[limits]
# share of the 3% static drop budget per rail; the top holds the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# compute clock, 1.125 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze: the 66.96 um square that the 60% starting utilization gives
[[goal]]
figure = "die_area_um2"
max = 4484.0
