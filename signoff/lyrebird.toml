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

# Ports that the specification's budgets leave out. Scan ports carry the
# budget of their chain's clock interface, at least that of the result
# stream. In scan_shift the functional ports keep their func budgets.
[[timing.port]]
name = "scan_en"
modes = ["func", "scan_shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func", "scan_shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "evt_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["scan_shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, resets and the static test inputs: driver only.
[[timing.port]]
name = "clk_*"
modes = ["func", "scan_shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
modes = ["func", "scan_shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
modes = ["func", "scan_shift"]
driver = "sg13g2_buf_4"


[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; test_mode and scan_en are 0 in func"
