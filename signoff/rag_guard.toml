include = "signoff/rag_guard.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/rag_guard.v"
def = "build/flow/results/ihp-sg13g2/rag_guard/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/rag_guard/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout, and the scan ports are tied off in the RTL"

[decks]
extra_rules = false
