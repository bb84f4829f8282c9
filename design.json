{
  "top": "tsd_top",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "grp_clk0", "period_ns": 5.555, "target_ns": 5.555},
    {"port": "grp_clk1", "period_ns": 5.555, "target_ns": 5.555},
    {"port": "grp_clk2", "period_ns": 5.555, "target_ns": 5.555},
    {"port": "grp_clk3", "period_ns": 5.555, "target_ns": 5.555},
    {"port": "scan_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "tsd_tb", "files": [], "inc": [], "data": [], "seconds": 40, "plusargs": ["+test=workload"]},
  "spec": "doc/plan.rst",
  "model": "model/tsd_lane.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/tsd_top/config.mk", "sdc": ["constraints/tsd_top_func.sdc", "constraints/tsd_top_shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
