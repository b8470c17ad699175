{
  "top": "culantro_rpl",
  "files": [
    "build/final/rtl/rpl_pkg.sv",
    "build/final/rtl/rpl_sync.sv",
    "build/final/rtl/rpl_clock_gate.sv",
    "build/final/rtl/rpl_slice_register.sv",
    "build/final/rtl/rpl_sram.sv",
    "build/final/rtl/rpl_replay_buffer.sv",
    "build/final/rtl/rpl_ingress.sv",
    "build/final/rtl/rpl_resend_list.sv",
    "build/final/rtl/rpl_read_path.sv",
    "build/final/rtl/rpl_egress.sv",
    "build/final/rtl/rpl_rx_check.sv",
    "build/final/rtl/rpl_replay_ctrl.sv",
    "build/final/rtl/rpl_ring_node.sv",
    "build/final/rtl/culantro_rpl.sv"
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
      "build/final/tb/models/fakeram_256x128.sv",
      "build/final/tb/rpl_tb_pkg.sv",
      "build/final/tb/rpl_tb_env.sv",
      "build/final/tb/culantro_rpl_tb.sv"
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
      "+test=resets-ring +seed=7",
      "+test=phy_backpressure +seed=1",
      "+test=errors +seed=10",
      "+test=phy_backpressure +seed=11",
      "+test=selective +seed=13",
      "+test=selective_replay +seed=14"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/final/tb/rpl_tb_pkg.sv",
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