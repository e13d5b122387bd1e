{
  "top": "l2p_slice",
  "files": [
    "rtl/l2p_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/slice/*.sv",
    "rtl/l2p_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l2p_tb",
    "files": [
      "rtl/top/*.sv",
      "rtl/l2p_top.sv",
      "tb/l2p_host_memory.sv",
      "tb/l2p_model.sv",
      "tb/l2p_tb.sv",
      "tb/l2p_tb_ahb_master.sv",
      "tb/l2p_tb_axi_slave.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_slice_nw",
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cold",
      "+test=walks",
      "+test=updates",
      "+test=victim",
      "+test=inval",
      "+test=rst_core",
      "+test=rst_fabric",
      "+test=errors",
      "+test=sets",
      "+test=limits",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/l2p_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2p_slice/config.mk",
    "sdc": [
      "constraints/l2p_slice.func.sdc"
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
