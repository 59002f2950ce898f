{
  "top": "sataran_sme",
  "files": [
    "rtl/sme_pkg.sv",
    "rtl/sme_context_pkg.sv",
    "rtl/sme_link_pkg.sv",
    "rtl/sataran_sme.sv",
    "rtl/sme_clock_gate.sv",
    "rtl/sme_clock_mux.sv",
    "rtl/sme_clock_or.sv",
    "rtl/sme_context_map.sv",
    "rtl/sme_context_port.sv",
    "rtl/sme_control_registers.sv",
    "rtl/sme_dispatch.sv",
    "rtl/sme_feeder.sv",
    "rtl/sme_fetch.sv",
    "rtl/sme_gearbox.sv",
    "rtl/sme_gray_fifo.sv",
    "rtl/sme_lane.sv",
    "rtl/sme_lane_connection.sv",
    "rtl/sme_lane_core.sv",
    "rtl/sme_lane_counters.sv",
    "rtl/sme_lane_receive.sv",
    "rtl/sme_lane_registers.sv",
    "rtl/sme_lane_rx_capture.sv",
    "rtl/sme_lane_transmit.sv",
    "rtl/sme_mailbox.sv",
    "rtl/sme_merger.sv",
    "rtl/sme_pass_stage.sv",
    "rtl/sme_pending_map.sv",
    "rtl/sme_progress.sv",
    "rtl/sme_rate_clock_mux.sv",
    "rtl/sme_register_slice.sv",
    "rtl/sme_reset_sync.sv",
    "rtl/sme_ring_node.sv",
    "rtl/sme_round_robin.sv",
    "rtl/sme_rx_intake.sv",
    "rtl/sme_rx_parser.sv",
    "rtl/sme_slot_arbiter.sv",
    "rtl/sme_slot_table.sv",
    "rtl/sme_splitter.sv",
    "rtl/sme_status_queue.sv",
    "rtl/sme_staging.sv",
    "rtl/sme_supervisor.sv",
    "rtl/sme_sync.sv",
    "rtl/sme_sync_fifo.sv",
    "rtl/sme_transfer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "macros/fakeram_256x128.sv",
    "macros/fakeram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "tx24_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "tx12_clk",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "phy0_rx_clk",
      "period_ns": 1.6665,
      "target_ns": 1.6665
    },
    {
      "port": "phy1_rx_clk",
      "period_ns": 1.6665,
      "target_ns": 1.6665
    },
    {
      "port": "phy2_rx_clk",
      "period_ns": 1.6665,
      "target_ns": 1.6665
    },
    {
      "port": "phy3_rx_clk",
      "period_ns": 1.6665,
      "target_ns": 1.6665
    },
    {
      "port": "phy4_rx_clk",
      "period_ns": 1.6665,
      "target_ns": 1.6665
    },
    {
      "port": "phy5_rx_clk",
      "period_ns": 1.6665,
      "target_ns": 1.6665
    },
    {
      "port": "phy6_rx_clk",
      "period_ns": 1.6665,
      "target_ns": 1.6665
    },
    {
      "port": "phy7_rx_clk",
      "period_ns": 1.6665,
      "target_ns": 1.6665
    },
    {
      "port": "ring_clk",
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy0_rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy0_rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy1_rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy1_rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy2_rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy2_rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy3_rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy3_rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy4_rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy4_rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy5_rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy5_rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy6_rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy6_rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy7_rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy7_rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sme_tb",
    "files": [
      "model/sme_ref_pkg.sv",
      "tb/sme_tb_pkg.sv",
      "tb/sme_tb_axi.sv",
      "tb/sme_tb_phy.sv",
      "tb/sme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload,lost_link_burst,fresh_burst_kept",
      "+test=rate12,dropped_marks,status_flood",
      "+test=rejects,connected_target,busy_target_contexts",
      "+test=nak_timeout,target_table,parked_burst_groups",
      "+test=crossed,busy_target_intake,parked_burst_bound",
      "+test=lost_target,burst_frame_status",
      "+test=single_lane,busy_target_bursts,busy_target_queue",
      "+test=backpressure,held_xfer_rdys,burst_queue_position",
      "+test=resets,released_contexts",
      "+test=axi_error,ended_leg,ended_waiting_burst",
      "+test=late_response,long_frames,late_ack_timeout",
      "+test=burst_cut,credit_stall,nak_flood"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sme_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "sme_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sataran_sme/settings.tcl",
    "sdc": [
      "constraints/sataran_sme.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
