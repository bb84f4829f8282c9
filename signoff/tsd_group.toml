include = "signoff/tsd_group.limits.toml"
design = "designs/tsd_group.json"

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
