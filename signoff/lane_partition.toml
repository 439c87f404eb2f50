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

# The extra rules of the kit's deck run on one core and took over 50
# minutes on the partition; they are left out here as at a release.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.wr_gray", "u_elastic_buffer.wr_binary[4]", "u_elastic_buffer.rd_gray", "u_elastic_buffer.overflow_toggle", "u_elastic_buffer.wr_active", "u_lane_rx.locked", "u_lane_rx.code_error_toggle"]
reason = "Gray pointers of the elastic buffer (synthesis merges the write pointer's top Gray bit with the binary count's), the overflow toggle, the lane side's active level, lane lock and the code error toggle, each into its own sync_2ff"

[[crossing]]
scheme = "reset"
from = ["rst_rx_n", "rst_core_n"]
modes = ["func"]
reason = "each raw reset reaches only its own reset synchronizer and the elastic buffer's peer synchronizer on the far side; both are held inactive while scan shifts"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.entries"]
to = ["u_elastic_buffer.rd_data"]
reason = "an entry is loaded into the read register only once the synchronized write pointer shows it written, and it is not written again until the synchronized read pointer has passed it"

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

# workload power at the typical corner, each partition's share of the
# block's 184 mW (doc/plan.rst, Power)
[[goal]]
figure = "power_mw"
max = 40.0
