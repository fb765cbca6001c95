{
  "top": "l2p_slice",
  "files": [
    "patched/v1.3/rtl/l2p_pkg.sv",
    "patched/v1.3/rtl/l2p_slice_pkg.sv",
    "patched/v1.3/rtl/l2p_slice*.sv",
    "patched/v1.3/rtl/l2p_ram_256x128.sv",
    "patched/v1.3/rtl/l2p_ram_64x256.sv",
    "patched/v1.3/rtl/l2p_ram_128x64.sv",
    "patched/v1.3/rtl/l2p_clock_gate.sv",
    "patched/v1.3/rtl/l2p_secded_*.sv",
    "patched/v1.3/rtl/l2p_unhash.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "l2p_tb",
    "files": [
      "patched/v1.3/rtl/l2p_top*.sv",
      "patched/v1.3/rtl/l2p_hash.sv",
      "patched/v1.3/rtl/l2p_ram_256x64.sv",
      "patched/v1.3/rtl/l2p_sync.sv",
      "patched/v1.3/tb/l2p_ref_model.sv",
      "patched/v1.3/tb/l2p_fabric_model.sv",
      "patched/v1.3/tb/l2p_tb.sv"
    ],
    "instance": "dut.u_slice0",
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
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/l2p_slice/config.mk", "sdc": ["constraints/l2p_slice.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
