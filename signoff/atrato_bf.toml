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
# strap (the points below are from the top's floorplan with the TopMetal2
# straps at an offset of 19.8 um, run 46).
[power]
# written by flow/atrato_bf/power_sources.tcl
sources.VDD = [
  ["TopMetal2", 1.00, 53.58],
  ["TopMetal2", 1.00, 113.58],
  ["TopMetal2", 1.00, 173.58],
  ["TopMetal2", 1.00, 233.58],
  ["TopMetal2", 1.00, 293.58],
  ["TopMetal2", 1.00, 353.58],
  ["TopMetal2", 1.00, 413.58],
  ["TopMetal2", 1.00, 473.58],
  ["TopMetal2", 1.00, 533.58],
  ["TopMetal2", 1.00, 593.58],
  ["TopMetal2", 1.00, 653.58],
  ["TopMetal2", 1.00, 713.58],
  ["TopMetal2", 1.00, 773.58],
  ["TopMetal2", 1.00, 833.58],
  ["TopMetal2", 1.00, 893.58],
  ["TopMetal2", 1.00, 953.58],
  ["TopMetal2", 1.00, 1013.58],
  ["TopMetal2", 1.00, 1073.58],
  ["TopMetal2", 1.00, 1133.58],
  ["TopMetal2", 1.00, 1193.58],
  ["TopMetal2", 1.00, 1253.58],
  ["TopMetal2", 1.00, 1313.58],
  ["TopMetal2", 1.00, 1373.58],
  ["TopMetal2", 1.00, 1433.58],
  ["TopMetal2", 1.00, 1493.58],
  ["TopMetal2", 1.00, 1553.58],
  ["TopMetal2", 1.00, 1613.58],
  ["TopMetal2", 1.00, 1673.58],
  ["TopMetal2", 1.00, 1733.58],
  ["TopMetal2", 1.00, 1793.58],
  ["TopMetal2", 1.00, 1853.58],
  ["TopMetal2", 1.00, 1913.58],
  ["TopMetal2", 1.00, 1973.58],
  ["TopMetal2", 1.00, 2033.58],
  ["TopMetal2", 1.00, 2093.58],
  ["TopMetal2", 1.00, 2153.58],
  ["TopMetal2", 1.00, 2213.58],
  ["TopMetal2", 1.00, 2273.58],
  ["TopMetal2", 1.00, 2333.58],
  ["TopMetal2", 1.00, 2393.58],
  ["TopMetal2", 1.00, 2453.58],
  ["TopMetal2", 1.00, 2513.58],
  ["TopMetal2", 1.00, 2573.58],
  ["TopMetal2", 1.00, 2633.58],
  ["TopMetal2", 7947.48, 53.58],
  ["TopMetal2", 7947.48, 113.58],
  ["TopMetal2", 7947.48, 173.58],
  ["TopMetal2", 7947.48, 233.58],
  ["TopMetal2", 7947.48, 293.58],
  ["TopMetal2", 7947.48, 353.58],
  ["TopMetal2", 7947.48, 413.58],
  ["TopMetal2", 7947.48, 473.58],
  ["TopMetal2", 7947.48, 533.58],
  ["TopMetal2", 7947.48, 593.58],
  ["TopMetal2", 7947.48, 653.58],
  ["TopMetal2", 7947.48, 713.58],
  ["TopMetal2", 7947.48, 773.58],
  ["TopMetal2", 7947.48, 833.58],
  ["TopMetal2", 7947.48, 893.58],
  ["TopMetal2", 7947.48, 953.58],
  ["TopMetal2", 7947.48, 1013.58],
  ["TopMetal2", 7947.48, 1073.58],
  ["TopMetal2", 7947.48, 1133.58],
  ["TopMetal2", 7947.48, 1193.58],
]
sources.VSS = [
  ["TopMetal2", 1.00, 23.58],
  ["TopMetal2", 1.00, 83.58],
  ["TopMetal2", 1.00, 143.58],
  ["TopMetal2", 1.00, 203.58],
  ["TopMetal2", 1.00, 263.58],
  ["TopMetal2", 1.00, 323.58],
  ["TopMetal2", 1.00, 383.58],
  ["TopMetal2", 1.00, 443.58],
  ["TopMetal2", 1.00, 503.58],
  ["TopMetal2", 1.00, 563.58],
  ["TopMetal2", 1.00, 623.58],
  ["TopMetal2", 1.00, 683.58],
  ["TopMetal2", 1.00, 743.58],
  ["TopMetal2", 1.00, 803.58],
  ["TopMetal2", 1.00, 863.58],
  ["TopMetal2", 1.00, 923.58],
  ["TopMetal2", 1.00, 983.58],
  ["TopMetal2", 1.00, 1043.58],
  ["TopMetal2", 1.00, 1103.58],
  ["TopMetal2", 1.00, 1163.58],
  ["TopMetal2", 1.00, 1223.58],
  ["TopMetal2", 1.00, 1283.58],
  ["TopMetal2", 1.00, 1343.58],
  ["TopMetal2", 1.00, 1403.58],
  ["TopMetal2", 1.00, 1463.58],
  ["TopMetal2", 1.00, 1523.58],
  ["TopMetal2", 1.00, 1583.58],
  ["TopMetal2", 1.00, 1643.58],
  ["TopMetal2", 1.00, 1703.58],
  ["TopMetal2", 1.00, 1763.58],
  ["TopMetal2", 1.00, 1823.58],
  ["TopMetal2", 1.00, 1883.58],
  ["TopMetal2", 1.00, 1943.58],
  ["TopMetal2", 1.00, 2003.58],
  ["TopMetal2", 1.00, 2063.58],
  ["TopMetal2", 1.00, 2123.58],
  ["TopMetal2", 1.00, 2183.58],
  ["TopMetal2", 1.00, 2243.58],
  ["TopMetal2", 1.00, 2303.58],
  ["TopMetal2", 1.00, 2363.58],
  ["TopMetal2", 1.00, 2423.58],
  ["TopMetal2", 1.00, 2483.58],
  ["TopMetal2", 1.00, 2543.58],
  ["TopMetal2", 1.00, 2603.58],
  ["TopMetal2", 7947.48, 23.58],
  ["TopMetal2", 7947.48, 83.58],
  ["TopMetal2", 7947.48, 143.58],
  ["TopMetal2", 7947.48, 203.58],
  ["TopMetal2", 7947.48, 263.58],
  ["TopMetal2", 7947.48, 323.58],
  ["TopMetal2", 7947.48, 383.58],
  ["TopMetal2", 7947.48, 443.58],
  ["TopMetal2", 7947.48, 503.58],
  ["TopMetal2", 7947.48, 563.58],
  ["TopMetal2", 7947.48, 623.58],
  ["TopMetal2", 7947.48, 683.58],
  ["TopMetal2", 7947.48, 743.58],
  ["TopMetal2", 7947.48, 803.58],
  ["TopMetal2", 7947.48, 863.58],
  ["TopMetal2", 7947.48, 923.58],
  ["TopMetal2", 7947.48, 983.58],
  ["TopMetal2", 7947.48, 1043.58],
  ["TopMetal2", 7947.48, 1103.58],
  ["TopMetal2", 7947.48, 1163.58],
  ["TopMetal2", 7947.48, 1223.58],
]
