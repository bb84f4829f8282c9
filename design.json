{
  "top": "tsd_top",
  "files": [
    "rtl/tsd_acquire.sv",
    "rtl/tsd_aligner.sv",
    "rtl/tsd_bank.sv",
    "rtl/tsd_bank_writer.sv",
    "rtl/tsd_clock_gate.sv",
    "rtl/tsd_clock_mux.sv",
    "rtl/tsd_config.sv",
    "rtl/tsd_correlator.sv",
    "rtl/tsd_decision.sv",
    "rtl/tsd_event_counter.sv",
    "rtl/tsd_framer.sv",
    "rtl/tsd_group.sv",
    "rtl/tsd_group_control.sv",
    "rtl/tsd_input_stage.sv",
    "rtl/tsd_lane.sv",
    "rtl/tsd_output_buffer.sv",
    "rtl/tsd_read_capture.sv",
    "rtl/tsd_reset_stage.sv",
    "rtl/tsd_reset_sync.sv",
    "rtl/tsd_sequencer.sv",
    "rtl/tsd_slot.sv",
    "rtl/tsd_sync.sv",
    "rtl/tsd_top.sv",
    "rtl/tsd_traceback.sv",
    "rtl/tsd_track_fifo.sv",
    "rtl/tsd_trellis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "grp_clk0",
      "period_ns": 5.555,
      "target_ns": 5.555
    },
    {
      "port": "grp_clk1",
      "period_ns": 5.555,
      "target_ns": 5.555
    },
    {
      "port": "grp_clk2",
      "period_ns": 5.555,
      "target_ns": 5.555
    },
    {
      "port": "grp_clk3",
      "period_ns": 5.555,
      "target_ns": 5.555
    },
    {
      "port": "scan_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tsd_tb",
    "files": [
      "tb/tsd_tb_pkg.sv",
      "tb/tsd_tb_track.sv",
      "tb/tsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=registers",
      "+test=backpressure",
      "+test=slips",
      "+test=skew",
      "+test=slow",
      "+test=restart",
      "+test=allstop",
      "+test=scan",
      "+test=cases",
      "+test=silent"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tsd_lane.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "tsd_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tsd_top/config.mk",
    "sdc": [
      "constraints/tsd_top_func.sdc",
      "constraints/tsd_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}