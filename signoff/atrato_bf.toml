include = "signoff/atrato_bf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/atrato_bf/synth.v"
odb = "build/atrato_bf/final.odb"
gds = "build/atrato_bf/final.gds"

# The partition's views are written per mode, since a pin held by case
# analysis gets no arc: scan_en is checked only in its shift views. A
# macro's lib is chosen by corner, so the shift mode is timed at corners of
# its own names, the kit's slow and fast libraries with their usual RC.
[[mode]]
name = "func"
sdc = ["constraints/atrato_bf.func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["constraints/atrato_bf.shift.sdc"]
corners = ["slow_1p08V_125C_rcmax", "fast_1p32V_m40C_rcmin"]

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[[corner]]
name = "slow_1p08V_125C_rcmax"
role = "slow"
rc = "max"

[[corner]]
name = "fast_1p32V_m40C_rcmin"
role = "fast"
rc = "min"

# The extra rules of the kit's deck run on one core and took over 50
# minutes on the partition; they are left out here as at a release.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "lane_partition"
lef = "build/lane_partition/views/lane_partition.lef"
gds = "build/lane_partition/final.gds"
lib = { slow_1p08V_125C = "build/lane_partition/views/lane_partition_slow.lib", typ_1p20V_25C = "build/lane_partition/views/lane_partition_typ.lib", fast_1p32V_m40C = "build/lane_partition/views/lane_partition_fast.lib", slow_1p08V_125C_rcmax = "build/lane_partition/views/lane_partition_shift_slow.lib", fast_1p32V_m40C_rcmin = "build/lane_partition/views/lane_partition_shift_fast.lib" }

# With one beam channel the channel field of beam_id is always 0.
[[allow]]
what = "constant_output"
names = ["beam_id[6]", "beam_id[7]"]
reason = "beam_id carries the channel in bits 7:6, and BEAM_CHANNELS is 1, so synthesis ties them to 0"

# Registers that synthesis moved, compared by the random runs.
[[retimed]]
registers = ["u_beam_output.store"]
reason = "with one beam channel the two channel bits of every output-buffer word are constant; synthesis drops them from the memory before mapping it to flip-flops and numbers the 47 bits left from 0, so each word's bits above bit 14 carry the name of the RTL bit two places lower"

[[retimed]]
registers = ["u_gain.product[42]", "u_gain.product[43]", "u_gain.product[44]", "u_gain.product[45]", "u_gain.product[126]", "u_gain.product[127]", "u_gain.product[128]", "u_gain.product[129]"]
reason = "bits 3:0 of each carry-save product's carry word are always 0 (product bits 3:0 and 87:84, removed as constants), so bits 3:0 of its sum word reach only total bits below 8, which are not kept; synthesis removes those sum registers"

# crossings
# The partitions take their raw resets straight from the ports. Their reset
# synchronizers and crossings are checked at the partition's own sign-off.
[[crossing]]
scheme = "other"
from = ["rst_rx*_n", "rst_core_n"]
to = ["u_lane*.rst_rx_n", "u_lane*.rst_core_n"]
modes = ["func"]
reason = "raw lane and core resets into the partitions, each of which synchronizes them in its own reset_sync; both are held inactive while scan shifts"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n", "rst_core_n", "u_core_reset.stage2"]
modes = ["func"]
reason = "each raw reset reaches only its own reset synchronizer, and the synchronized core reset enters clk_reg only through the register port's u_core_alive_sync; the raw resets are held inactive while scan shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.acknowledge"]
reason = "four-phase handshake of the register port: the request level into clk_core and the acknowledge level into clk_reg, each through its own sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
to = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "the request fields are held from the request's rise until its acknowledge has come back, and clk_core loads them only in the cycle that the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "the read data is registered a cycle before the acknowledge rises and holds until the next request, and clk_reg loads it only on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its mux-D scan twin after synthesis and stitches the chains by placement; the RTL ties scan_out low"

# scan ports in the functional mode take the budget of the other ports on their
# chain's clock: lane chains (4N) that of the code groups, chain 16 that of the
# register port, the core chains that of the beam stream
[[timing.port]]
name = ["scan_in[0]", "scan_in[4]", "scan_in[8]", "scan_in[12]"]
modes = ["func"]
input_ns = [2.0, 70.0]

[[timing.port]]
name = ["scan_out[0]", "scan_out[4]", "scan_out[8]", "scan_out[12]"]
modes = ["func"]
output_ns = [0.0, 70.0]

[[timing.port]]
name = ["scan_in[16]"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out[16]"]
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.0]

# No functional logic outside the block reads a core chain's scan output,
# so it keeps 1.0 ns outside; the flop that drives it is timed through its
# functional loads.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.0]

# workload power at the typical corner, the four partitions included
# (doc/plan.rst, Power)
[[goal]]
figure = "power_mw"
max = 184.0

# The chip feeds the TopMetal2 straps only at their ends on the west edge
# and on the east edge of the horizontal arm. Each strap is a supply pin
# over its whole length, so without these points the drop along the
# straps would be left out. Write them again when the floorplan moves a
# strap (the points below are from the floorplan of commit e5dce12).
[power]
# written by flow/atrato_bf/power_sources.tcl
sources.VDD = [
  ["TopMetal2", 1.00, 48.78],
  ["TopMetal2", 1.00, 108.78],
  ["TopMetal2", 1.00, 168.78],
  ["TopMetal2", 1.00, 228.78],
  ["TopMetal2", 1.00, 288.78],
  ["TopMetal2", 1.00, 348.78],
  ["TopMetal2", 1.00, 408.78],
  ["TopMetal2", 1.00, 468.78],
  ["TopMetal2", 1.00, 528.78],
  ["TopMetal2", 1.00, 588.78],
  ["TopMetal2", 1.00, 648.78],
  ["TopMetal2", 1.00, 708.78],
  ["TopMetal2", 1.00, 768.78],
  ["TopMetal2", 1.00, 828.78],
  ["TopMetal2", 1.00, 888.78],
  ["TopMetal2", 1.00, 948.78],
  ["TopMetal2", 1.00, 1008.78],
  ["TopMetal2", 1.00, 1068.78],
  ["TopMetal2", 1.00, 1128.78],
  ["TopMetal2", 1.00, 1188.78],
  ["TopMetal2", 1.00, 1248.78],
  ["TopMetal2", 1.00, 1308.78],
  ["TopMetal2", 1.00, 1368.78],
  ["TopMetal2", 1.00, 1428.78],
  ["TopMetal2", 1.00, 1488.78],
  ["TopMetal2", 1.00, 1548.78],
  ["TopMetal2", 1.00, 1608.78],
  ["TopMetal2", 1.00, 1668.78],
  ["TopMetal2", 1.00, 1728.78],
  ["TopMetal2", 1.00, 1788.78],
  ["TopMetal2", 1.00, 1848.78],
  ["TopMetal2", 1.00, 1908.78],
  ["TopMetal2", 1.00, 1968.78],
  ["TopMetal2", 1.00, 2028.78],
  ["TopMetal2", 1.00, 2088.78],
  ["TopMetal2", 1.00, 2148.78],
  ["TopMetal2", 1.00, 2208.78],
  ["TopMetal2", 1.00, 2268.78],
  ["TopMetal2", 1.00, 2328.78],
  ["TopMetal2", 1.00, 2388.78],
  ["TopMetal2", 1.00, 2448.78],
  ["TopMetal2", 1.00, 2508.78],
  ["TopMetal2", 7593.24, 48.78],
  ["TopMetal2", 7593.24, 108.78],
  ["TopMetal2", 7593.24, 168.78],
  ["TopMetal2", 7593.24, 228.78],
  ["TopMetal2", 7593.24, 288.78],
  ["TopMetal2", 7593.24, 348.78],
  ["TopMetal2", 7593.24, 408.78],
  ["TopMetal2", 7593.24, 468.78],
  ["TopMetal2", 7593.24, 528.78],
  ["TopMetal2", 7593.24, 588.78],
  ["TopMetal2", 7593.24, 648.78],
  ["TopMetal2", 7593.24, 708.78],
  ["TopMetal2", 7593.24, 768.78],
  ["TopMetal2", 7593.24, 828.78],
  ["TopMetal2", 7593.24, 888.78],
  ["TopMetal2", 7593.24, 948.78],
  ["TopMetal2", 7593.24, 1008.78],
  ["TopMetal2", 7593.24, 1068.78],
  ["TopMetal2", 7593.24, 1128.78],
]
sources.VSS = [
  ["TopMetal2", 1.00, 18.78],
  ["TopMetal2", 1.00, 78.78],
  ["TopMetal2", 1.00, 138.78],
  ["TopMetal2", 1.00, 198.78],
  ["TopMetal2", 1.00, 258.78],
  ["TopMetal2", 1.00, 318.78],
  ["TopMetal2", 1.00, 378.78],
  ["TopMetal2", 1.00, 438.78],
  ["TopMetal2", 1.00, 498.78],
  ["TopMetal2", 1.00, 558.78],
  ["TopMetal2", 1.00, 618.78],
  ["TopMetal2", 1.00, 678.78],
  ["TopMetal2", 1.00, 738.78],
  ["TopMetal2", 1.00, 798.78],
  ["TopMetal2", 1.00, 858.78],
  ["TopMetal2", 1.00, 918.78],
  ["TopMetal2", 1.00, 978.78],
  ["TopMetal2", 1.00, 1038.78],
  ["TopMetal2", 1.00, 1098.78],
  ["TopMetal2", 1.00, 1158.78],
  ["TopMetal2", 1.00, 1218.78],
  ["TopMetal2", 1.00, 1278.78],
  ["TopMetal2", 1.00, 1338.78],
  ["TopMetal2", 1.00, 1398.78],
  ["TopMetal2", 1.00, 1458.78],
  ["TopMetal2", 1.00, 1518.78],
  ["TopMetal2", 1.00, 1578.78],
  ["TopMetal2", 1.00, 1638.78],
  ["TopMetal2", 1.00, 1698.78],
  ["TopMetal2", 1.00, 1758.78],
  ["TopMetal2", 1.00, 1818.78],
  ["TopMetal2", 1.00, 1878.78],
  ["TopMetal2", 1.00, 1938.78],
  ["TopMetal2", 1.00, 1998.78],
  ["TopMetal2", 1.00, 2058.78],
  ["TopMetal2", 1.00, 2118.78],
  ["TopMetal2", 1.00, 2178.78],
  ["TopMetal2", 1.00, 2238.78],
  ["TopMetal2", 1.00, 2298.78],
  ["TopMetal2", 1.00, 2358.78],
  ["TopMetal2", 1.00, 2418.78],
  ["TopMetal2", 1.00, 2478.78],
  ["TopMetal2", 1.00, 2538.78],
  ["TopMetal2", 7593.24, 18.78],
  ["TopMetal2", 7593.24, 78.78],
  ["TopMetal2", 7593.24, 138.78],
  ["TopMetal2", 7593.24, 198.78],
  ["TopMetal2", 7593.24, 258.78],
  ["TopMetal2", 7593.24, 318.78],
  ["TopMetal2", 7593.24, 378.78],
  ["TopMetal2", 7593.24, 438.78],
  ["TopMetal2", 7593.24, 498.78],
  ["TopMetal2", 7593.24, 558.78],
  ["TopMetal2", 7593.24, 618.78],
  ["TopMetal2", 7593.24, 678.78],
  ["TopMetal2", 7593.24, 738.78],
  ["TopMetal2", 7593.24, 798.78],
  ["TopMetal2", 7593.24, 858.78],
  ["TopMetal2", 7593.24, 918.78],
  ["TopMetal2", 7593.24, 978.78],
  ["TopMetal2", 7593.24, 1038.78],
  ["TopMetal2", 7593.24, 1098.78],
  ["TopMetal2", 7593.24, 1158.78],
]
