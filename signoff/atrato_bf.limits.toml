# Atrato-BF top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.44
uncertainty_ns = [0.05, 0.2232]

[[timing.clock]]
name = ["clk_rx0", "clk_rx1", "clk_rx2", "clk_rx3"]
modes = ["func"]
period_ns = 156.2
uncertainty_ns = [0.05, 4.686]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["rx0_code*", "rx1_code*", "rx2_code*", "rx3_code*"]
modes = ["func"]
input_ns = [2.0, 70.0]
against = "pin"

[[timing.port]]
name = ["beam_ready", "ping_start"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["beam_*"]
modes = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_beam_cycles"
max = 8400

[[goal]]
figure = "bench_outputs_missed"
max = 0

# Bounding box of the L with four partitions of 2,580 x 1,087 um, 40 um
# channels between them, 120 um west and south edge channels, 20 um notch
# margins and the 321 um corner region for the top's own logic:
# 7,961 x 2,676 um.
[[goal]]
figure = "die_area_um2"
max = 21301000
