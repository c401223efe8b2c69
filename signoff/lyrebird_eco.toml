include = ["signoff/lyrebird_eco.limits.toml", "signoff/power_sources.toml"]
design = "build/eco/source/design.json"
patience = 3

# The kit's extra rules are left out as in signoff/lyrebird.toml, which
# gives the reason.
[decks]
extra_rules = false

# The lost-track ECO is judged on a copy of the frozen sources with its patch
# applied (make eco-source). Its layout is the base revision's closed database
# with the ECO's cells added (variant base-lost-track) and its own cells
# resized on the extracted layout (base-lost-track-closure). start names the
# variant whose final database the ECO begins from.
[vars]
variant = "base-lost-track-closure"
start = "base-closure"
final = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/lyrebird/base-lost-track/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lyrebird/$variant/$final.odb"
gds = "build/flow/results/ihp-sg13g2/lyrebird/$variant/6_final.gds"

# Macros, clock tree and base placement stay as they are. The seven new
# flops join existing clock leaves.
[frozen]
start = "build/flow/results/ihp-sg13g2/lyrebird/$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_rls.reject_run*", "u_rls.track_lost*"]
reason = "the rejection count and the lost-track flag are new sinks of clk_core leaf nets"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 400

[[mode]]
name = "func"
sdc = ["constraints/lyrebird_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/lyrebird_scan_shift.sdc"]

# Ports that the specification's budgets leave out, as in the base revision.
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

[[allow]]
what = "unread_input"
names = ["evt_data[16]", "evt_data[24]"]
reason = "the lowest bits of the readout row and column, which the 2x2 binning drops"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; test_mode and scan_en are 0 in func"

# CLOCK-DOMAIN CROSSINGS
# Those of the base revision. The ECO's flops are in clk_core alone.
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.rd_binary[4]", "u_ingress.u_fifo.rd_gray", "u_ingress.u_fifo.wr_count[4]", "u_ingress.u_fifo.wr_gray", "u_ring.snapshot_acknowledge", "u_ring.u_core_port.snapshot_request", "u_ring.u_queue.rd_binary[3]", "u_ring.u_queue.rd_gray", "u_ring.u_queue.wr_count[3]", "u_ring.u_queue.wr_gray"]
reason = "Gray pointers of the event FIFO and the ring write queue, and the snapshot request and acknowledge toggles, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.g_word[*].word"]
to = ["u_ingress.word_pol", "u_ingress.word_sum", "u_ingress.word_x", "u_ingress.word_y"]
reason = "event FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_queue.g_word[*].word"]
to = ["u_ring.u_core_port.reg_wr_addr", "u_ring.u_core_port.reg_wr_data"]
reason = "ring write queue words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core_port.snapshot_group", "u_ring.u_core_port.snapshot_data", "u_ring.u_core_port.snapshot_applied"]
to = ["u_ring.taken_group", "u_ring.taken_data", "u_ring.taken_applied"]
reason = "snapshot held by the core until the ring side takes it on the synchronized request toggle"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_evt_n", "rst_ring_n"]
reason = "each reset port is asserted asynchronously and released through its own domain's reset synchronizer, and reaches the other domains only through their alive synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.stage2", "u_evt_reset_sync.stage2", "u_ring_reset_sync.stage2"]
reason = "a domain's synchronized reset clears the shared FIFO and handshake flops of its own side; the other side sees it through its alive synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held at 0 in func and at 1 in scan_shift, and changes only while the clocks are stopped"
