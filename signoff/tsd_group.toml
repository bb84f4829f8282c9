include = "signoff/tsd_group.limits.toml"
design = "designs/tsd_group.json"
# the partition holds about 60,000 cells, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/tsd_group/1_synth.v"
odb = "build/tsd_group/6_final.odb"
gds = "build/tsd_group/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsd_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsd_group_shift.sdc"]

# port budgets, shared with the top as the specification's port budgets describe
[[timing.port]]
name = ["grp_soft", "grp_valid"]
modes = ["func"]
input_ns = [0.4, 2.2]
against = "mean"

[[timing.port]]
name = ["cw_ready"]
modes = ["func"]
input_ns = [0.0, 4.5]
against = "mean"

[[timing.port]]
name = ["cw_valid", "cw_data", "lock_sync"]
modes = ["func"]
output_ns = [0.0, 5.0]
against = "mean"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.5]
against = "mean"

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["grp_lock"]
reason = "the read channel's lock is asynchronous to both clocks"

[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo/write_gray*", "*u_fifo/read_gray*"]
reason = "track FIFO pointers, Gray coded"

# Synthesis merges a write pointer's top Gray bit with the top bit of the
# binary count, which equals it, so that crossing starts at the count.
[[crossing]]
scheme = "synchroniser"
from = ["gen_track[*].u_fifo.write_count"]
reason = "top bit of a track FIFO's Gray write pointer, merged with the binary count's equal top bit"

[[crossing]]
scheme = "qualified"
from = ["*u_fifo/gen_entry*mem*"]
reason = "track FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["grp_rst_n"]
modes = ["func"]
reason = "the sequencer's group reset, released through a synchronizer in each domain"

[[crossing]]
scheme = "static"
from = ["cfg_threshold", "cfg_slip_penalty", "cfg_miss_limit"]
reason = "configuration fields change only while the group is held in reset"

[[crossing]]
scheme = "other"
from = ["grp_rst_n", "rst_n"]
modes = ["shift"]
reason = "in shift every reset leaf takes the reset pin through its bypass multiplexer, and the top holds both resets high while it shifts"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops are swapped for their scan twins after synthesis and stitched into chains after placement"

# the skew banks of the top's bench, in which the partition is tested
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
