include = "signoff/atrato_bf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/atrato_bf/synth.v"
odb = "build/atrato_bf/final.odb"
gds = "build/atrato_bf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atrato_bf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atrato_bf.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "lane_partition"
lef = "build/lane_partition/views/lane_partition.lef"
gds = "build/lane_partition/final.gds"
lib = { slow = "build/lane_partition/views/lane_partition_slow.lib", fast = "build/lane_partition/views/lane_partition_fast.lib", typical = "build/lane_partition/views/lane_partition_typ.lib" }
