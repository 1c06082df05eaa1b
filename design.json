{
  "top": "nampula_dru",
  "files": [
    "rtl/dru_clock_gate.sv",
    "rtl/dru_reset_sync.sv",
    "rtl/dru_sram.sv",
    "rtl/dru_reciprocal.sv",
    "rtl/dru_config.sv",
    "rtl/dru_row_writer.sv",
    "rtl/dru_row_control.sv",
    "rtl/dru_lane.sv",
    "rtl/dru_output.sv",
    "rtl/nampula_dru.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 7.52, "target_ns": 7.52}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "nampula_dru_tb",
    "files": ["tb/nampula_dru_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": ["+test=workload",
                 "+test=backpressure",
                 "+test=config",
                 "+test=widths",
                 "+test=directions",
                 "+test=converters",
                 "+test=frames",
                 "+test=reset_traffic",
                 "+test=reset_min",
                 "+test=repairing",
                 "+test=random",
                 "+test=requests"]
  },
  "spec": "doc/spec.rst",
  "model": "model/dru_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/nampula_dru.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_kpixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
