{
  "top": "l2p_slice",
  "files": [
    "build/eco/rtl/l2p_pkg.sv",
    "build/eco/rtl/l2p_slice_pkg.sv",
    "build/eco/rtl/l2p_slice*.sv",
    "build/eco/rtl/l2p_ram_256x128.sv",
    "build/eco/rtl/l2p_ram_64x256.sv",
    "build/eco/rtl/l2p_ram_128x64.sv",
    "build/eco/rtl/l2p_clock_gate.sv",
    "build/eco/rtl/l2p_secded_*.sv",
    "build/eco/rtl/l2p_unhash.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "l2p_tb",
    "files": [
      "build/eco/rtl/l2p_top*.sv",
      "build/eco/rtl/l2p_hash.sv",
      "build/eco/rtl/l2p_ram_256x64.sv",
      "build/eco/rtl/l2p_sync.sv",
      "build/eco/tb/l2p_ref_model.sv",
      "build/eco/tb/l2p_fabric_model.sv",
      "build/eco/tb/l2p_tb.sv"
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
  "model": "build/eco/tb/l2p_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/l2p_slice/config.mk", "sdc": ["constraints/l2p_slice.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
