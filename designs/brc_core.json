{
  "top": "brc_core",
  "files": [
    "rtl/brc_core.sv",
    "rtl/brc_apb_slave.sv",
    "rtl/brc_clock_gate.sv",
    "rtl/brc_config_bridge.sv",
    "rtl/brc_crc32_word.sv",
    "rtl/brc_holding_buffers.sv",
    "rtl/brc_merge.sv",
    "rtl/brc_output_queue.sv",
    "rtl/brc_reset_sync.sv",
    "rtl/brc_sram_256x64.sv",
    "rtl/brc_stream_slice.sv",
    "rtl/brc_sync_bit.sv",
    "rtl/brc_top_registers.sv",
    "rtl/brc_trunk_parser.sv",
    "rtl/ring_assembler.sv",
    "rtl/ring_buffers.sv",
    "rtl/ring_clip.sv",
    "rtl/ring_config.sv",
    "rtl/ring_crc32_byte.sv",
    "rtl/ring_engine.sv",
    "rtl/ring_merge_port.sv",
    "rtl/ring_receiver.sv",
    "rtl/ring_slots.sv",
    "rtl/ring_transmitter.sv",
    "rtl/ring_watchdog.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brc_core_tb",
    "files": [
      "tb/brc_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=datagrams",
      "+test=lanes",
      "+test=errors",
      "+test=watchdog",
      "+test=reconfig",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=backpressure",
      "+test=registers",
      "+test=full_rate",
      "+test=frame_tails"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/brc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "ring_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/brc_core/config.mk",
    "sdc": [
      "flow/brc_core/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merge_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
