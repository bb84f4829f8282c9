include = "signoff/tsd_top.limits.toml"
design = "design.json"

[vars]
group_views = "build/tsd_group"

[files]
synth = "build/tsd_top/1_synth.v"
odb = "build/tsd_top/6_final.odb"
gds = "build/tsd_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsd_top_shift.sdc"]

# Scan ports in functional mode, against their chain's clock. With scan_clk
# held nothing drives a scan input or samples a scan output, so the group
# chains keep 0.5 ns each way (the core chains 3.4 ns).
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "tsd_group"
lef = "$group_views/tsd_group.lef"
gds = "build/tsd_group/6_final.gds"
lib = { slow = "$group_views/tsd_group_slow.lib", typical = "$group_views/tsd_group_typ.lib", fast = "$group_views/tsd_group_fast.lib" }

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset, released through the core reset synchronizer and carried along the strip by pipeline stages"

# The partitions synchronize what crosses into them, and their own crossing
# check proves it, so the top sees only a partition pin.
[[crossing]]
scheme = "other"
from = ["grp0_lock", "grp1_lock", "grp2_lock", "grp3_lock"]
reason = "the read channel's lock is asynchronous; each partition synchronizes it in both of its domains"

[[crossing]]
scheme = "other"
from = ["g_group[*].u_sequencer.release_q"]
to = ["u_group*.grp_rst_n"]
modes = ["func"]
reason = "the sequencer's group reset, released through a reset synchronizer in each of the partition's domains"

[[crossing]]
scheme = "static"
from = ["u_config.cfg_threshold", "u_config.cfg_slip_penalty", "u_config.cfg_miss_limit"]
reason = "configuration fields are copied to a partition only while its group is held in reset"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins after synthesis and stitched into chains after placement"
