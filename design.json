{
  "top": "mcb",
  "files": [
    "rtl/mcb_pkg.sv",
    "rtl/mcb_sync.sv",
    "rtl/mcb_reset_sync.sv",
    "rtl/mcb_clock_gate.sv",
    "rtl/mcb_sram_cell.sv",
    "rtl/mcb_sram_desc.sv",
    "rtl/mcb_pause_sync.sv",
    "rtl/mcb_reg_port.sv",
    "rtl/mcb_regs.sv",
    "rtl/mcb_write_port.sv",
    "rtl/mcb_accounting.sv",
    "rtl/mcb_pause_request.sv",
    "rtl/mcb_cell_writer.sv",
    "rtl/mcb_cell_store.sv",
    "rtl/mcb_desc_store.sv",
    "rtl/mcb_output_reader.sv",
    "rtl/mcb_bank_arbiter.sv",
    "rtl/mcb_read_crossbar.sv",
    "rtl/mcb_list_retire.sv",
    "rtl/mcb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "clk_pfc",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pfc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcb_tb",
    "files": [
      "tb/mcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,headroom_rate",
      "+test=pause,pair_step_rate",
      "+test=reset_core",
      "+test=reset_pfc",
      "+test=reset_reg,register_response_reset",
      "+test=conflicts,pair_step",
      "+test=fairness,held_store",
      "+test=lossless",
      "+test=registers",
      "+test=test_mode",
      "+test=limits"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mcb_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copies_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
