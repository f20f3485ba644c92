{
  "top": "bte",
  "files": [
    "rtl/bte_clock_gate.sv",
    "rtl/bte_reset_sync.sv",
    "rtl/bte_port_reset_sync.sv",
    "rtl/bte_sram_1rw.sv",
    "rtl/bte_sram_1r1w.sv",
    "rtl/bte_desc_queue.sv",
    "rtl/bte_xlate.sv",
    "rtl/bte_split_context.sv",
    "rtl/bte_splitter.sv",
    "rtl/bte_axi_read.sv",
    "rtl/bte_rob.sv",
    "rtl/bte_rotator.sv",
    "rtl/bte_tx.sv",
    "rtl/bte_tracker.sv",
    "rtl/bte_regs.sv",
    "rtl/bte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941177,
      "target_ns": 0.941177
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bte_tb",
    "files": [
      "tb/bte_ref.sv",
      "tb/bte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=misaligned",
      "+test=random +seed=2",
      "+test=random +seed=7",
      "+test=queues",
      "+test=registers",
      "+test=errors",
      "+test=resets +verilator+rand+reset+2",
      "+test=resets +seed=3 +verilator+rand+reset+1",
      "+test=handshake_reset",
      "+test=model_cases",
      "+test=counters"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bte_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bte/setup.tcl",
    "sdc": [
      "constraints/bte.sdc"
    ]
  },
  "goal": {
    "figure": "line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
