{
  "top": "hsync",
  "files": [
    "rtl/hsync_pkg.sv",
    "rtl/hsync_clock_gate.sv",
    "rtl/hsync_reset_sync.sv",
    "rtl/hsync_sram.sv",
    "rtl/hsync.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.27, "target_ns": 7.27}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/hsync_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/hsync.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
