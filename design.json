{
  "top": "vblk_xlat",
  "files": [
    "rtl/vblk_xlat_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/chain_parser.sv",
    "rtl/clock_gate.sv",
    "rtl/completion_path.sv",
    "rtl/completion_unit.sv",
    "rtl/context_store.sv",
    "rtl/cqe_crossing.sv",
    "rtl/desc_ingress.sv",
    "rtl/flit_queue.sv",
    "rtl/free_search.sv",
    "rtl/message_formatter.sv",
    "rtl/noc_transmitter.sv",
    "rtl/prp_beat_engine.sv",
    "rtl/prp_builder.sv",
    "rtl/prp_pool.sv",
    "rtl/prp_read_port.sv",
    "rtl/prp_read_slave.sv",
    "rtl/queue_table.sv",
    "rtl/request_path.sv",
    "rtl/reset_control.sv",
    "rtl/reset_sync.sv",
    "rtl/sq_buffer.sv",
    "rtl/sqe_sender.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_cell.sv",
    "rtl/tag_allocator.sv",
    "rtl/translator.sv",
    "rtl/vblk_xlat.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pcie_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pcie_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vblk_xlat_tb",
    "files": [
      "tb/stream_hold_checker.sv",
      "tb/axi_read_checker.sv",
      "tb/noc_router_model.sv",
      "tb/reset_port_checker.sv",
      "tb/vblk_xlat_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=translate",
      "+test=punt",
      "+test=config",
      "+test=completion",
      "+test=credit",
      "+test=axi",
      "+test=core_reset",
      "+test=pcie_reset",
      "+test=exhaust",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/vblk_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_request",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
