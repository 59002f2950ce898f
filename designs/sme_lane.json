{
  "top": "sme_lane",
  "files": [
    "rtl/sme_pkg.sv",
    "rtl/sme_context_pkg.sv",
    "rtl/sme_link_pkg.sv",
    "rtl/sme_clock_gate.sv",
    "rtl/sme_clock_mux.sv",
    "rtl/sme_clock_or.sv",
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
    "rtl/sme_rate_clock_mux.sv",
    "rtl/sme_register_slice.sv",
    "rtl/sme_reset_sync.sv",
    "rtl/sme_ring_node.sv",
    "rtl/sme_sync.sv",
    "rtl/sme_sync_fifo.sv"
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
      "port": "phy_rx_clk",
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
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "phy_rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sme_tb",
    "files": [
      "rtl/sataran_sme.sv",
      "rtl/sme_context_map.sv",
      "rtl/sme_context_port.sv",
      "rtl/sme_control_registers.sv",
      "rtl/sme_dispatch.sv",
      "rtl/sme_feeder.sv",
      "rtl/sme_fetch.sv",
      "rtl/sme_gearbox.sv",
      "rtl/sme_mailbox.sv",
      "rtl/sme_merger.sv",
      "rtl/sme_pass_stage.sv",
      "rtl/sme_pending_map.sv",
      "rtl/sme_progress.sv",
      "rtl/sme_round_robin.sv",
      "rtl/sme_rx_intake.sv",
      "rtl/sme_rx_parser.sv",
      "rtl/sme_slot_arbiter.sv",
      "rtl/sme_slot_table.sv",
      "rtl/sme_splitter.sv",
      "rtl/sme_status_queue.sv",
      "rtl/sme_staging.sv",
      "rtl/sme_supervisor.sv",
      "rtl/sme_transfer.sv",
      "rtl/sram_256x128.sv",
      "rtl/sram_256x64.sv",
      "macros/fakeram_256x128.sv",
      "macros/fakeram_256x64.sv",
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
      "+test=workload",
      "+test=rate12,dropped_marks",
      "+test=rejects,connected_target",
      "+test=nak_timeout,target_table",
      "+test=crossed",
      "+test=lost_target",
      "+test=single_lane",
      "+test=backpressure,held_xfer_rdys",
      "+test=resets",
      "+test=axi_error,ended_leg",
      "+test=late_response,long_frames",
      "+test=burst_cut,credit_stall"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "model/sme_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sme_lane/settings.tcl",
    "sdc": [
      "constraints/sme_lane.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
