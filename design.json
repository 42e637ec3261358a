{
  "top": "hatchettite_bert",
  "files": [
    "rtl/hb_sync.sv",
    "rtl/hb_reset_sync.sv",
    "rtl/hb_clock_gate.sv",
    "rtl/hb_fclk_cell.sv",
    "rtl/hb_sram.sv",
    "rtl/hb_prbs_net.sv",
    "rtl/hb_prbs_window.sv",
    "rtl/hb_sync_fsm.sv",
    "rtl/hb_counter_update.sv",
    "rtl/hb_req_port.sv",
    "rtl/hb_gen_pipe.sv",
    "rtl/hb_ana_pipe.sv",
    "rtl/hb_table_init.sv",
    "rtl/hb_tables.sv",
    "rtl/hb_engine.sv",
    "rtl/hb_rx_fifo.sv",
    "rtl/hb_rx_lane.sv",
    "rtl/hb_tx_lane.sv",
    "rtl/hb_ring_node.sv",
    "rtl/hb_ring_handshake.sv",
    "rtl/hb_ring_access.sv",
    "rtl/hatchettite_bert.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.071674,
      "target_ns": 1.071674
    },
    {
      "port": "rx_fclk0",
      "period_ns": 1.071674,
      "target_ns": 1.071674
    },
    {
      "port": "rx_fclk1",
      "period_ns": 1.071674,
      "target_ns": 1.071674
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hatchettite_bert_tb",
    "files": [
      "tb/hatchettite_bert_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=patterns",
      "+test=forwarding",
      "+test=lockup",
      "+test=ring",
      "+test=resets",
      "+test=reseed",
      "+test=phases +phase=0",
      "+test=phases +phase=360",
      "+test=phases +phase=720",
      "+test=saturation"
    ]
  },
  "spec": "doc/architecture.rst",
  "model": "model/tables.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hatchettite_bert.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
