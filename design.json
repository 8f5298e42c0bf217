{
  "top": "seacoast_cfw",
  "files": [
    "rtl/cfw_clock_gate.sv",
    "rtl/cfw_sync.sv",
    "rtl/cfw_reset_sync.sv",
    "rtl/cfw_sram.sv",
    "rtl/cfw_acq.sv",
    "rtl/cfw_hilbert.sv",
    "rtl/cfw_store.sv",
    "rtl/cfw_index.sv",
    "rtl/cfw_cordic.sv",
    "rtl/cfw_reduce.sv",
    "rtl/cfw_finish.sv",
    "rtl/cfw_regs.sv",
    "rtl/cfw_cfg_port.sv",
    "rtl/cfw_bus_pipe.sv",
    "rtl/seacoast_cfw.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cfw_tb",
    "files": ["tb/cfw_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=window_edges", "+test=sample_rate", "+test=saturation",
                 "+test=backpressure +seed=1", "+test=core_reset", "+test=reg_reset", "+test=reconfig",
                 "+test=out_of_window", "+test=registers", "+test=random +seed=2", "+test=coherent"]
  },
  "spec": "doc/plan.rst",
  "model": "model/cfw_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "pixel_rate_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
