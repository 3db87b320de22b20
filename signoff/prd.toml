include = "signoff/prd.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
