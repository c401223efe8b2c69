include = "signoff/lyrebird.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/lyrebird/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lyrebird/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/lyrebird/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lyrebird_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/lyrebird_scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; test_mode and scan_en are 0 in func"
