{
  "top": "culantro_rpl",
  "files": [
    "rtl/rpl_pkg.sv",
    "rtl/rpl_sync.sv",
    "rtl/rpl_clock_gate.sv",
    "rtl/rpl_slice_register.sv",
    "rtl/rpl_sram.sv",
    "rtl/rpl_replay_buffer.sv",
    "rtl/rpl_ingress.sv",
    "rtl/rpl_read_path.sv",
    "rtl/rpl_egress.sv",
    "rtl/rpl_rx_check.sv",
    "rtl/rpl_replay_ctrl.sv",
    "rtl/rpl_ring_node.sv",
    "rtl/culantro_rpl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "culantro_rpl_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/rpl_tb_pkg.sv",
      "tb/rpl_tb_env.sv",
      "tb/culantro_rpl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=nak +seed=2",
      "+test=latency +seed=3",
      "+test=wrap +seed=4",
      "+test=timer +seed=5",
      "+test=rx_backpressure-limits +seed=9",
      "+test=reset_core +seed=7",
      "+test=reset_ring +seed=8",
      "+test=phy_backpressure +seed=1",
      "+test=errors +seed=10",
      "+test=phy_backpressure +seed=11",
      "+test=ring +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/rpl_tb_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/culantro_rpl_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nak_replay_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}