{
  "top": "odu_cae",
  "files": [
    "rtl/odu_cae_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/secded_64_57_encode.sv",
    "rtl/secded_64_57_decode.sv",
    "rtl/secded_32_26_encode.sv",
    "rtl/secded_32_26_decode.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x64_1r1w.sv",
    "rtl/intake_fifo.sv",
    "rtl/event_merge.sv",
    "rtl/event_queue.sv",
    "rtl/cmd_port.sv",
    "rtl/apb_bridge.sv",
    "rtl/apb_slave.sv",
    "rtl/bank_port.sv",
    "rtl/bank_scheduler.sv",
    "rtl/sweep_lane.sv",
    "rtl/sweep_sequencer.sv",
    "rtl/ho_state.sv",
    "rtl/backward_port.sv",
    "rtl/indirect_access.sv",
    "rtl/init_engine.sv",
    "rtl/counter_bank.sv",
    "rtl/odu_cae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.14,
      "target_ns": 1.14
    },
    {
      "port": "apb_pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "odu_cae_tb",
    "files": [
      "sim/cells/ICGx1_ASAP7_75t_R.sv",
      "sim/cells/INVx1_ASAP7_75t_R.sv",
      "sim/cells/AO22x1_ASAP7_75t_R.sv",
      "sim/macros/fakeram_256x64.sv",
      "sim/macros/fakeram7_256x32.sv",
      "sim/macros/fakeram7_128x64.sv",
      "sim/macros/fakeregfile_64x64.sv",
      "model/odu_cae_model.sv",
      "tb/odu_cae_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=ecc",
      "+test=invalid",
      "+test=races",
      "+test=worst",
      "+test=hold",
      "+test=hierarchy",
      "+test=overrun",
      "+test=random +seed=2",
      "+test=bei"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/odu_cae_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/odu_cae.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "G.709, Interfaces for the optical transport network",
      "G.798, Characteristics of optical transport network hierarchy equipment functional blocks"
    ]
  }
}
