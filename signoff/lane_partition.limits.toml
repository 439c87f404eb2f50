# Atrato-BF lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[timing]
max_delay_ns = 5.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.44
uncertainty_ns = [0.05, 0.2232]

[[timing.clock]]
name = ["clk_rx"]
modes = ["func"]
period_ns = 156.2
uncertainty_ns = [0.05, 4.686]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline at 53% utilization: 1,098,438 um2 of standard cells (routed
# partition of the repaired RTL, run 43) and four SRAMs of 93,181 um2 give
# a core of 2,775,800 um2; at a height to width ratio of 0.42 with 4.8 um
# and 3.78 um core margins the die is 2,580 x 1,087 um.
[[goal]]
figure = "die_area_um2"
max = 2806000
