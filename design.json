{
  "top": "pfc_top",
  "files": [
    "rtl/pfc_bank.sv",
    "rtl/pfc_bank_lock_match.sv",
    "rtl/pfc_bank_queue.sv",
    "rtl/pfc_bist.sv",
    "rtl/pfc_clock_gate.sv",
    "rtl/pfc_desc_stage.sv",
    "rtl/pfc_dispatch.sv",
    "rtl/pfc_fill.sv",
    "rtl/pfc_hash.sv",
    "rtl/pfc_lookup_in.sv",
    "rtl/pfc_mem_port.sv",
    "rtl/pfc_reorder.sv",
    "rtl/pfc_reset_sync.sv",
    "rtl/pfc_ring_node.sv",
    "rtl/pfc_ring_regs.sv",
    "rtl/pfc_rule_matrix.sv",
    "rtl/pfc_sram_256x128.sv",
    "rtl/pfc_sram_256x256.sv",
    "rtl/pfc_sync.sv",
    "rtl/pfc_tap.sv",
    "rtl/pfc_test_ctrl.sv",
    "rtl/pfc_walker.sv",
    "rtl/pfc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfc_tb",
    "files": [
      "tb/pfc_tb_pkg.sv",
      "tb/pfc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=peak",
      "+test=latency",
      "+test=order",
      "+test=fill",
      "+test=ring",
      "+test=reset",
      "+test=tap_bist",
      "+test=reset +seed=2",
      "+test=order +seed=3",
      "+test=fill +seed=4",
      "+test=ring +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pfc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/interface.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
