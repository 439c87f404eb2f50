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
