{
  "top": "leman_fpu",
  "files": [
    "rtl/leman_apb_block.v",
    "rtl/leman_apb_core.v",
    "rtl/leman_apb_regs.v",
    "rtl/leman_bank_arbiter.v",
    "rtl/leman_cdc_handshake.v",
    "rtl/leman_clock_gate.v",
    "rtl/leman_collector.v",
    "rtl/leman_completion.v",
    "rtl/leman_crossbar.v",
    "rtl/leman_dispatch_queue.v",
    "rtl/leman_fill_buffer.v",
    "rtl/leman_fma_add.v",
    "rtl/leman_fma_align.v",
    "rtl/leman_fma_booth.v",
    "rtl/leman_fma_compress.v",
    "rtl/leman_fma_csa.v",
    "rtl/leman_fma_decode.v",
    "rtl/leman_fma_lane.v",
    "rtl/leman_fma_lza.v",
    "rtl/leman_fma_lzc.v",
    "rtl/leman_fma_normalize.v",
    "rtl/leman_fma_ppgen.v",
    "rtl/leman_fma_round.v",
    "rtl/leman_fma_tree.v",
    "rtl/leman_fma_unpack.v",
    "rtl/leman_fpu.v",
    "rtl/leman_port_dispatch.v",
    "rtl/leman_rdout_buffer.v",
    "rtl/leman_reset_sync.v",
    "rtl/leman_rf_bank.v",
    "rtl/leman_scoreboard.v",
    "rtl/leman_sequencer.v",
    "rtl/leman_sync.v",
    "rtl/leman_tie.v",
    "rtl/leman_writeback.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_apb",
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
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "leman_fpu_tb",
    "files": [
      "tb/leman_fpu_tb.sv",
      "model/fakeregfile_128x64.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ieee",
      "+test=random_1 +seed=1",
      "+test=random_2 +seed=2",
      "+test=conflict",
      "+test=fillrdout",
      "+test=fillorder",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=idle",
      "+test=partial"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/leman_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/leman_fpu/setup.tcl",
    "sdc": [
      "constraints/leman_fpu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_simd16_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
