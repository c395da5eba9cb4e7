{
  "top": "coltsfoot_cmp",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_512x32.sv",
    "rtl/lane_receiver.sv",
    "rtl/elastic_buffer.sv",
    "rtl/deskew.sv",
    "rtl/crc32.sv",
    "rtl/framer.sv",
    "rtl/reorder_buffer.sv",
    "rtl/tile_store.sv",
    "rtl/merge_lane.sv",
    "rtl/merge_pipeline.sv",
    "rtl/output_stream.sv",
    "rtl/swap_sequencer.sv",
    "rtl/handshake_sender.sv",
    "rtl/handshake_receiver.sv",
    "rtl/ahb_slave.sv",
    "rtl/register_file.sv",
    "rtl/coltsfoot_cmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.345,
      "target_ns": 12.345
    },
    {
      "port": "rxclk0",
      "period_ns": 15.995,
      "target_ns": 15.995
    },
    {
      "port": "rxclk1",
      "period_ns": 15.995,
      "target_ns": 15.995
    },
    {
      "port": "rxclk2",
      "period_ns": 15.995,
      "target_ns": 15.995
    },
    {
      "port": "rxclk3",
      "period_ns": 15.995,
      "target_ns": 15.995
    },
    {
      "port": "clk_fab",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coltsfoot_cmp_tb",
    "files": [
      "model/coltsfoot_model.sv",
      "tb/coltsfoot_cmp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=skew",
      "+test=errors",
      "+test=credit",
      "+test=dies",
      "+test=ahb",
      "+test=restart",
      "+test=links",
      "+test=capture",
      "+test=frames"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/coltsfoot_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
