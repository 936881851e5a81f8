{
  "top": "dru_bank",
  "files": [
    "rtl/dru_pkg.sv",
    "rtl/dru_sync.sv",
    "rtl/dru_clock_gate.sv",
    "rtl/dru_sram_64x256.sv",
    "rtl/dru_ring_node.sv",
    "rtl/dru_bank_stage.sv",
    "rtl/dru_bank_order.sv",
    "rtl/dru_bank_store.sv",
    "rtl/dru_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.769,
      "target_ns": 0.769
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "capstan_dru_tb",
    "files": [
      "rtl/dru_reset_sync.sv",
      "rtl/dru_reset_ctrl.sv",
      "rtl/dru_sram_256x32.sv",
      "rtl/dru_flow_hash.sv",
      "rtl/dru_flow_table.sv",
      "rtl/dru_cost.sv",
      "rtl/dru_engine_select.sv",
      "rtl/dru_ingress.sv",
      "rtl/dru_commit.sv",
      "rtl/dru_dispatch.sv",
      "rtl/dru_return_xbar.sv",
      "rtl/dru_cmd_pipe.sv",
      "rtl/dru_release_arb.sv",
      "rtl/dru_egress_pair.sv",
      "rtl/dru_egress.sv",
      "rtl/capstan_dru.sv",
      "sim/fakeram7_256x32.v",
      "model/dru_ref_pkg.sv",
      "tb/dru_tb_pkg.sv",
      "tb/capstan_dru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=r1",
      "+test=r2",
      "+test=r3",
      "+test=r4",
      "+test=r5",
      "+test=backpressure",
      "+test=select",
      "+test=config",
      "+test=errors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dru_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/dru_bank_func.sdc"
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