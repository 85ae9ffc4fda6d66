{
  "top": "hsync",
  "files": [
    "rtl/hsync_pkg.sv",
    "rtl/hsync_clock_gate.sv",
    "rtl/hsync_reset_sync.sv",
    "rtl/hsync_sram.sv",
    "rtl/hsync_magnitude.sv",
    "rtl/hsync_correlator.sv",
    "rtl/hsync_lane.sv",
    "rtl/hsync_combiner.sv",
    "rtl/hsync_history.sv",
    "rtl/hsync_detector.sv",
    "rtl/hsync_lock.sv",
    "rtl/hsync_report.sv",
    "rtl/hsync_input.sv",
    "rtl/hsync_swap.sv",
    "rtl/hsync_bist.sv",
    "rtl/hsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hsync_tb",
    "files": [
      "tb/hsync_tb.sv"
    ],
    "inc": ["tb"],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=config +seed=1",
      "+test=errors +seed=2",
      "+test=backtoback +seed=3",
      "+test=fullscale +seed=4",
      "+test=plain +case=warmup,wrap,peak +seed=5",
      "+test=alternate +case=readback,errors",
      "+test=stall +seed=8",
      "+test=resets",
      "+test=bist +seed=9", "+test=slowsink"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hsync_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hsync.sdc"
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