include = ["signoff/lyrebird.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# The netlist simulations and the DRC deck take several times their default
# time-outs at this size.
patience = 3

# The kit's extra rules took about three hours of gc's whole run (drc 12,132
# s; one part of them runs as one single-threaded KLayout process, whatever
# the job count) and left 0 markers (runs/signoff-1.rst). signoff's release
# bar leaves them out for blocks of over 10,000 cells, and so do these runs,
# so that both levels' runs end within a working session; the run prints that
# they are left out. Without this table a run checks them again.
[decks]
extra_rules = false

# A stage before the final one can stand in for a partial run while
# working, for example -D final=3_place for the crossings.
[vars]
variant = "base-closure"
final = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/lyrebird/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lyrebird/$variant/$final.odb"
gds = "build/flow/results/ihp-sg13g2/lyrebird/$variant/6_final.gds"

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
# The specification's crossing table gives each scheme. The reset entries hold
# in func only, since in scan_shift the reset synchronizers pass their ports
# straight through. Sign-off searches scan_shift for no crossing.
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
