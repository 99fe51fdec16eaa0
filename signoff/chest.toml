include = "signoff/chest.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/chest_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest_shift.sdc"]
