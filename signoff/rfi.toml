include = "signoff/rfi.limits.toml"
design = "design.json"

[files]
synth = "build/rfi/synth.v"
odb = "build/rfi/final.odb"
gds = "build/rfi/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/rfi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rfi_shift.sdc"]
