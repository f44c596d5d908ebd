include = "signoff/mdet.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mdet/synth.v"
odb = "build/mdet/final.odb"
gds = "build/mdet/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdet_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdet_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
