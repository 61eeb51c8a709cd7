{
  "top": "leda_sic",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/grid_store.sv",
    "rtl/cb_store.sv",
    "rtl/qpp_address.sv",
    "rtl/turbo_encoder.sv",
    "rtl/subblock_writer.sv",
    "rtl/cb_readout.sv",
    "rtl/gold_sequence.sv",
    "rtl/far_mapper.sv",
    "rtl/cancel_lane.sv",
    "rtl/combiner.sv",
    "rtl/near_demapper.sv",
    "rtl/llr_packer.sv",
    "rtl/cancel_datapath.sv",
    "rtl/alloc_sequencer.sv",
    "rtl/leda_sic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "leda_sic_tb",
    "files": [
      "tb/leda_sic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sweep",
      "+test=backpressure +seed=1",
      "+test=lategrid",
      "+test=malformed",
      "+test=discards",
      "+test=commit",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=registers",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/leda_sic_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/leda_sic_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
