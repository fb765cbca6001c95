{
  "top": "l2p_top",
  "files": ["patched/v1.3/rtl/l2p_pkg.sv", "patched/v1.3/rtl/l2p_slice_pkg.sv", "patched/v1.3/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk",     "period_ns": 0.909, "target_ns": 0.909},
    {"port": "reg_clk", "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "l2p_tb",
    "files": ["patched/v1.3/tb/l2p_ref_model.sv", "patched/v1.3/tb/l2p_fabric_model.sv", "patched/v1.3/tb/l2p_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=miss",
      "+test=update",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=rebalance",
      "+test=flush",
      "+test=ecc",
      "+test=backpressure",
      "+test=full",
      "+test=eco_merge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "patched/v1.3/tb/l2p_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64", "fakeram_256x64", "l2p_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/l2p_top/config.mk", "sdc": ["constraints/l2p_top.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
