include = "signoff/lane_partition.limits.toml"
design = "designs/lane_partition.json"
patience = 2

[files]
synth = "build/lane_partition/synth.v"
odb = "build/lane_partition/final.odb"
gds = "build/lane_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_partition.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its mux-D scan twin after synthesis and stitches the chains by placement; the RTL ties scan_out low"

# port budgets of the hardened partition, split with the top: lane ports are
# timed at the pin like the block's, core-side ports are registered at both
# ends and get 60% of the period for the top's wire
[[timing.port]]
name = ["rx_code*", "scan_in[0]"]
modes = ["func"]
input_ns = [2.0, 70.0]
against = "pin"

[[timing.port]]
name = ["scan_out[0]"]
modes = ["func"]
output_ns = [0.0, 70.0]
against = "pin"

[[timing.port]]
name = ["cfg_*", "seq_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.46]

[[timing.port]]
name = ["part_*", "stat_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.46]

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
