{
  "top": "l2p_top",
  "files": [
    "rtl/l2p_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/slice/*.sv",
    "rtl/l2p_slice.sv",
    "rtl/top/*.sv",
    "rtl/l2p_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 3.0,
      "target_ns": 3.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "l2p_tb",
    "files": [
      "tb/l2p_host_memory.sv",
      "tb/l2p_model.sv",
      "tb/l2p_tb.sv",
      "tb/l2p_tb_ahb_master.sv",
      "tb/l2p_tb_axi_slave.sv"
    ],
    "inc": [
      "tb"
    ],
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
    "fakeram_256x64",
    "l2p_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2p_top/config.mk",
    "sdc": [
      "constraints/l2p_top.func.sdc",
      "constraints/l2p_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
