// Sataran-SME top
module sataran_sme
  import sme_pkg::*;
  import sme_context_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      tx24_clk,
  input  logic                      tx12_clk,
  input  logic                      ring_clk,
  input  logic                      rst_core_n,
  input  logic                      rst_ring_n,

  input  logic                      cmd_valid,
  output logic                      cmd_ready,
  input  logic [127:0]              cmd_data,

  output logic                      cpl_valid,
  input  logic                      cpl_ready,
  output logic [63:0]               cpl_data,

  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [AXI_ID_BITS-1:0]    axi_arid,
  output logic [AXI_ADDR_BITS-1:0]  axi_araddr,
  output logic [7:0]                axi_arlen,
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  input  logic [AXI_ID_BITS-1:0]    axi_rid,
  input  logic [AXI_DATA_BITS-1:0]  axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,

  input  logic [RING_BITS-1:0]      ring_in,
  output logic [RING_BITS-1:0]      ring_out,

  input  logic [PT_BITS-1:0]        pt_in,
  output logic [PT_BITS-1:0]        pt_out,

  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  input  logic                      phy0_rx_clk,
  input  logic [DWORD_BITS-1:0]     phy0_rx_data,
  output logic [DWORD_BITS-1:0]     phy0_tx_data,
  input  logic                      phy0_rate_24g,
  input  logic                      phy0_link_up,
  input  logic                      phy0_rst_tx_n,
  input  logic                      phy0_rst_rx_n,

  input  logic                      phy1_rx_clk,
  input  logic [DWORD_BITS-1:0]     phy1_rx_data,
  output logic [DWORD_BITS-1:0]     phy1_tx_data,
  input  logic                      phy1_rate_24g,
  input  logic                      phy1_link_up,
  input  logic                      phy1_rst_tx_n,
  input  logic                      phy1_rst_rx_n,

  input  logic                      phy2_rx_clk,
  input  logic [DWORD_BITS-1:0]     phy2_rx_data,
  output logic [DWORD_BITS-1:0]     phy2_tx_data,
  input  logic                      phy2_rate_24g,
  input  logic                      phy2_link_up,
  input  logic                      phy2_rst_tx_n,
  input  logic                      phy2_rst_rx_n,

  input  logic                      phy3_rx_clk,
  input  logic [DWORD_BITS-1:0]     phy3_rx_data,
  output logic [DWORD_BITS-1:0]     phy3_tx_data,
  input  logic                      phy3_rate_24g,
  input  logic                      phy3_link_up,
  input  logic                      phy3_rst_tx_n,
  input  logic                      phy3_rst_rx_n,

  input  logic                      phy4_rx_clk,
  input  logic [DWORD_BITS-1:0]     phy4_rx_data,
  output logic [DWORD_BITS-1:0]     phy4_tx_data,
  input  logic                      phy4_rate_24g,
  input  logic                      phy4_link_up,
  input  logic                      phy4_rst_tx_n,
  input  logic                      phy4_rst_rx_n,

  input  logic                      phy5_rx_clk,
  input  logic [DWORD_BITS-1:0]     phy5_rx_data,
  output logic [DWORD_BITS-1:0]     phy5_tx_data,
  input  logic                      phy5_rate_24g,
  input  logic                      phy5_link_up,
  input  logic                      phy5_rst_tx_n,
  input  logic                      phy5_rst_rx_n,

  input  logic                      phy6_rx_clk,
  input  logic [DWORD_BITS-1:0]     phy6_rx_data,
  output logic [DWORD_BITS-1:0]     phy6_tx_data,
  input  logic                      phy6_rate_24g,
  input  logic                      phy6_link_up,
  input  logic                      phy6_rst_tx_n,
  input  logic                      phy6_rst_rx_n,

  input  logic                      phy7_rx_clk,
  input  logic [DWORD_BITS-1:0]     phy7_rx_data,
  output logic [DWORD_BITS-1:0]     phy7_tx_data,
  input  logic                      phy7_rate_24g,
  input  logic                      phy7_link_up,
  input  logic                      phy7_rst_tx_n,
  input  logic                      phy7_rst_rx_n
);

  localparam int RESET_STAGES = 2;

  logic core_clock;

  logic core_reset_synced_n;
  logic ring_reset_synced_n;
  logic ring_reset_in_core_n;
  logic core_reset_first_n;
  logic ring_reset_first_n;
  logic both_reset_first_n;
  logic core_rst_n;
  logic ring_rst_n;
  logic both_rst_n;
  logic [LANES-1:0] lane_core_rst_n;
  logic [LANES-1:0] lane_ring_rst_n;

  // lane boundary, partition side
  logic [LANES-1:0]       lane_txf_valid;
  logic [LANES-1:0]       lane_txf_ready;
  logic [LANES-1:0][31:0] lane_txf_data;
  logic [LANES-1:0]       lane_txf_sof;
  logic [LANES-1:0]       lane_txf_eof;
  logic [LANES-1:0]       lane_txs_valid;
  logic [LANES-1:0][11:0] lane_txs_data;
  logic [LANES-1:0]       lane_rxf_valid;
  logic [LANES-1:0]       lane_rxf_ready;
  logic [LANES-1:0][31:0] lane_rxf_data;
  logic [LANES-1:0]       lane_rxf_sof;
  logic [LANES-1:0]       lane_rxf_eof;
  logic [LANES-1:0]       lane_lst_ready;
  logic [LANES-1:0]       lane_lst_target_connected;

  // lane boundary, top side
  logic [LANES-1:0]       txf_valid;
  logic [LANES-1:0]       txf_ready;
  logic [LANES-1:0][31:0] txf_data;
  logic [LANES-1:0]       txf_sof;
  logic [LANES-1:0]       txf_eof;
  logic [LANES-1:0]       txs_valid;
  logic [LANES-1:0][11:0] txs_data;
  logic [LANES-1:0]       rxf_valid;
  logic [LANES-1:0]       rxf_ready;
  logic [LANES-1:0][31:0] rxf_data;
  logic [LANES-1:0]       rxf_sof;
  logic [LANES-1:0]       rxf_eof;
  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0]       lane_target_connected;
  logic [1:0][63:0]       target_query;

  logic [LANES:0][RING_BITS-1:0] ring;

  // transfer logic
  logic [1:0]       store_valid;
  logic [1:0]       store_ready;
  logic [7:0]       store_context;
  logic [23:0]      store_offset;
  logic [23:0]      store_length;
  logic [15:0]      store_transfer_tag;
  logic [1:0]       xfr_valid;
  logic [1:0]       xfr_ready;
  logic [1:0][7:0]  xfr_context;
  logic [1:0][47:0] xfr_host_address;
  logic [1:0][23:0] xfr_byte_count;
  logic [1:0][3:0]  xfr_target;
  logic [1:0]       xfr_command;
  logic [1:0]       repark_valid;
  logic [1:0]       repark_first;
  logic [1:0]       repark_busy;
  logic [1:0][7:0]  repark_context;
  logic [1:0]       restart_valid;
  logic [1:0][7:0]  restart_context;
  logic [1:0]       dispatch_busy;
  logic [1:0]       waiting_valid;
  logic [1:0][3:0]  waiting_target;
  logic [1:0]       abort_valid;
  logic [1:0]       abort_taken;
  logic [1:0]       abort_command;
  logic [1:0][7:0]  abort_context;
  logic [LANES-1:0]       frame_start_valid;
  logic [LANES-1:0]       frame_start_command;
  logic [LANES-1:0][7:0]  frame_start_context;
  logic [LANES-1:0]       status_credit;
  logic [1:0]       cmf_valid;
  logic [1:0]       cmf_ready;
  logic [1:0][7:0]  cmf_context;
  logic [1:0][3:0]  cmf_target;
  logic [1:0][31:0] cmf_block_address;
  logic [1:0][23:0] cmf_byte_count;
  logic             read_error_valid;
  logic [7:0]       read_error_context;
  logic [1:0]       burst_done_valid;
  logic [1:0]       burst_done_ready;
  logic [1:0][7:0]  burst_done_context;
  logic             double_fetch;

  // registers
  logic [63:0]       initiator_address;
  logic [LANES-1:0][23:0] initiator_hash;
  logic [15:0][63:0] target_address;
  logic [31:0]       xfer_rdy_timeout;
  logic [31:0]       response_timeout;
  logic              release_valid;
  logic              release_ready;
  logic              release_all;
  logic [7:0]        release_context;

  // context map
  logic       pick_valid;
  logic [7:0] pick_context;
  logic       take;
  logic       free_valid;
  logic [7:0] free_context;
  logic       free_drain;
  logic       quarantine_valid;
  logic [7:0] quarantine_context;
  logic [8:0] free_count;
  logic [8:0] quarantine_count;

  // receive path held nothing, for the drain after a release
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_empty;
  logic             xfer_rdy_idle;
  logic             response_idle;

  // run-time row port
  logic [PORT_REQUESTERS-1:0]         row_request_valid;
  logic [PORT_REQUESTERS-1:0]         row_request_write;
  logic [PORT_REQUESTERS-1:0]         row_request_peek;
  logic [PORT_REQUESTERS-1:0][7:0]    row_request_context;
  context_row_t [PORT_REQUESTERS-1:0] row_request_row;
  logic [PORT_REQUESTERS-1:0]         row_request_finish;
  logic [PORT_REQUESTERS-1:0][1:0]    row_request_drop;
  logic [PORT_REQUESTERS-1:0]         row_request_grant;
  logic [PORT_REQUESTERS-1:0]         row_release;
  logic [PORT_REQUESTERS-1:0]         row_read_valid;
  logic                               row_read_peek;
  logic [7:0]                         row_read_context;
  logic                               row_read_busy;
  context_row_t                       row_read;
  logic                               finish_ready;
  logic                               update_valid;
  logic [7:0]                         update_context;
  context_row_t                       update_row;
  logic                               update_finish;
  logic [1:0]                         update_drop;

  // command half
  logic [1:0]      command_read_valid;
  logic [1:0]      command_read_grant;
  logic [1:0][7:0] command_read_context;
  logic [1:0]      command_read_data_valid;
  logic [95:0]     command_read_data;
  logic            command_read_block;

  logic [15:0] now_tick;
  logic        response_valid;
  logic        response_ready;
  logic [15:0] response_tag;
  logic        response_leg;
  logic [7:0]  response_scsi_status;
  logic [1:0]  unmatched;
  logic        read_error_counted;

  logic [TOP_SCAN_CHAINS-2:0] scan_core_end;
  logic                       scan_ring_end;

  logic [PT_BITS-1:0] pass_first;
  logic [PT_BITS-1:0] pass_second_n;

  // core clock root: test_mode shifts the core domain on ring_clk
  sme_clock_mux u_core_clock_mux (
    .clock_0   (core_clk),
    .clock_1   (ring_clk),
    .select    (test_mode),
    .clock_out (core_clock)
  );

  // synchronize the resets once
  sme_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_synced_n)
  );

  sme_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_async_n (rst_ring_n),
    .test_mode   (test_mode),
    .rst_n       (ring_reset_synced_n)
  );

  sme_reset_sync u_ring_reset_core_sync (
    .clk         (core_clock),
    .rst_async_n (rst_ring_n),
    .test_mode   (test_mode),
    .rst_n       (ring_reset_in_core_n)
  );

  // Distribute each reset through exactly two stages, so every partition and
  // the top logic leave reset on the same edge. The top logic takes a common
  // stage and one of its own. Each partition's core reset takes one stage
  // here, placed beside it, and one inside the partition.
  always_ff @(posedge core_clock) begin
    core_reset_first_n <= core_reset_synced_n;
    both_reset_first_n <= core_reset_synced_n || ring_reset_in_core_n;
    core_rst_n <= core_reset_first_n;
    both_rst_n <= both_reset_first_n;
    lane_core_rst_n <= {LANES{core_reset_synced_n}};
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_first_n <= ring_reset_synced_n;
    ring_rst_n <= ring_reset_first_n;
    lane_ring_rst_n <= {LANES{ring_reset_first_n}};
  end

  // register the partitions' core side on the top side too
  for (genvar lane = 0; lane < LANES; lane++) begin : g_boundary
    sme_register_slice #(
      .WIDTH (34)
    ) u_txf_slice (
      .clk       (core_clock),
      .rst_n     (core_rst_n),
      .test_enable (scan_en),
      .in_valid  (txf_valid[lane]),
      .in_ready  (txf_ready[lane]),
      .in_data   ({txf_sof[lane], txf_eof[lane], txf_data[lane]}),
      .out_valid (lane_txf_valid[lane]),
      .out_ready (lane_txf_ready[lane]),
      .out_data  ({lane_txf_sof[lane], lane_txf_eof[lane], lane_txf_data[lane]})
    );

    sme_register_slice #(
      .WIDTH (34)
    ) u_rxf_slice (
      .clk       (core_clock),
      .rst_n     (core_rst_n),
      .test_enable (scan_en),
      .in_valid  (lane_rxf_valid[lane]),
      .in_ready  (lane_rxf_ready[lane]),
      .in_data   ({lane_rxf_sof[lane], lane_rxf_eof[lane], lane_rxf_data[lane]}),
      .out_valid (rxf_valid[lane]),
      .out_ready (rxf_ready[lane]),
      .out_data  ({rxf_sof[lane], rxf_eof[lane], rxf_data[lane]})
    );

    always_ff @(posedge core_clock) begin
      if (!core_rst_n) begin
        txs_valid[lane] <= 1'b0;
        lane_ready[lane] <= 1'b0;
        lane_target_connected[lane] <= 1'b0;
      end else begin
        txs_valid[lane] <= lane_txs_valid[lane];
        lane_ready[lane] <= lane_lst_ready[lane];
        lane_target_connected[lane] <= lane_lst_target_connected[lane];
      end
    end

    always_ff @(posedge core_clock) begin
      txs_data[lane] <= lane_txs_data[lane];
    end
  end

  // Copy the initiator hash into each lane's feeder on ring_clk
  // The register node's word reached the feeders across the whole strip
  // inside the 900 ps crossing bound. A copy beside each feeder keeps the
  // long wire on ring_clk, and the crossing stays within the lane's guide.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_initiator
    logic [23:0] copy;

    always_ff @(posedge ring_clk) begin
      copy <= initiator_address[23:0];
    end

    assign initiator_hash[lane] = copy;
  end

  // partitions, lanes 0 to 7 on the register ring after node 0
  sme_lane u_lane0 (
    .core_clk     (core_clock),
    .tx24_clk     (tx24_clk),
    .tx12_clk     (tx12_clk),
    .ring_clk     (ring_clk),
    .phy_rx_clk   (phy0_rx_clk),
    .core_rst_n   (lane_core_rst_n[0]),
    .ring_rst_n   (lane_ring_rst_n[0]),
    .phy_rst_tx_n (phy0_rst_tx_n),
    .phy_rst_rx_n (phy0_rst_rx_n),
    .lane_id      (3'd0),
    .phy_rx_data  (phy0_rx_data),
    .phy_tx_data  (phy0_tx_data),
    .phy_rate_24g (phy0_rate_24g),
    .phy_link_up  (phy0_link_up),
    .txf_valid    (lane_txf_valid[0]),
    .txf_ready    (lane_txf_ready[0]),
    .txf_data     (lane_txf_data[0]),
    .txf_sof      (lane_txf_sof[0]),
    .txf_eof      (lane_txf_eof[0]),
    .txs_valid    (lane_txs_valid[0]),
    .txs_data     (lane_txs_data[0]),
    .rxf_valid    (lane_rxf_valid[0]),
    .rxf_ready    (lane_rxf_ready[0]),
    .rxf_data     (lane_rxf_data[0]),
    .rxf_sof      (lane_rxf_sof[0]),
    .rxf_eof      (lane_rxf_eof[0]),
    .lst_ready    (lane_lst_ready[0]),
    .lst_link_up  (),
    .lst_rate_24g (),
    .lst_target   (target_query[0]),
    .lst_target_connected (lane_lst_target_connected[0]),
    .ring_in      (ring[0]),
    .ring_out     (ring[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  sme_lane u_lane1 (
    .core_clk     (core_clock),
    .tx24_clk     (tx24_clk),
    .tx12_clk     (tx12_clk),
    .ring_clk     (ring_clk),
    .phy_rx_clk   (phy1_rx_clk),
    .core_rst_n   (lane_core_rst_n[1]),
    .ring_rst_n   (lane_ring_rst_n[1]),
    .phy_rst_tx_n (phy1_rst_tx_n),
    .phy_rst_rx_n (phy1_rst_rx_n),
    .lane_id      (3'd1),
    .phy_rx_data  (phy1_rx_data),
    .phy_tx_data  (phy1_tx_data),
    .phy_rate_24g (phy1_rate_24g),
    .phy_link_up  (phy1_link_up),
    .txf_valid    (lane_txf_valid[1]),
    .txf_ready    (lane_txf_ready[1]),
    .txf_data     (lane_txf_data[1]),
    .txf_sof      (lane_txf_sof[1]),
    .txf_eof      (lane_txf_eof[1]),
    .txs_valid    (lane_txs_valid[1]),
    .txs_data     (lane_txs_data[1]),
    .rxf_valid    (lane_rxf_valid[1]),
    .rxf_ready    (lane_rxf_ready[1]),
    .rxf_data     (lane_rxf_data[1]),
    .rxf_sof      (lane_rxf_sof[1]),
    .rxf_eof      (lane_rxf_eof[1]),
    .lst_ready    (lane_lst_ready[1]),
    .lst_link_up  (),
    .lst_rate_24g (),
    .lst_target   (target_query[0]),
    .lst_target_connected (lane_lst_target_connected[1]),
    .ring_in      (ring[1]),
    .ring_out     (ring[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  sme_lane u_lane2 (
    .core_clk     (core_clock),
    .tx24_clk     (tx24_clk),
    .tx12_clk     (tx12_clk),
    .ring_clk     (ring_clk),
    .phy_rx_clk   (phy2_rx_clk),
    .core_rst_n   (lane_core_rst_n[2]),
    .ring_rst_n   (lane_ring_rst_n[2]),
    .phy_rst_tx_n (phy2_rst_tx_n),
    .phy_rst_rx_n (phy2_rst_rx_n),
    .lane_id      (3'd2),
    .phy_rx_data  (phy2_rx_data),
    .phy_tx_data  (phy2_tx_data),
    .phy_rate_24g (phy2_rate_24g),
    .phy_link_up  (phy2_link_up),
    .txf_valid    (lane_txf_valid[2]),
    .txf_ready    (lane_txf_ready[2]),
    .txf_data     (lane_txf_data[2]),
    .txf_sof      (lane_txf_sof[2]),
    .txf_eof      (lane_txf_eof[2]),
    .txs_valid    (lane_txs_valid[2]),
    .txs_data     (lane_txs_data[2]),
    .rxf_valid    (lane_rxf_valid[2]),
    .rxf_ready    (lane_rxf_ready[2]),
    .rxf_data     (lane_rxf_data[2]),
    .rxf_sof      (lane_rxf_sof[2]),
    .rxf_eof      (lane_rxf_eof[2]),
    .lst_ready    (lane_lst_ready[2]),
    .lst_link_up  (),
    .lst_rate_24g (),
    .lst_target   (target_query[0]),
    .lst_target_connected (lane_lst_target_connected[2]),
    .ring_in      (ring[2]),
    .ring_out     (ring[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  sme_lane u_lane3 (
    .core_clk     (core_clock),
    .tx24_clk     (tx24_clk),
    .tx12_clk     (tx12_clk),
    .ring_clk     (ring_clk),
    .phy_rx_clk   (phy3_rx_clk),
    .core_rst_n   (lane_core_rst_n[3]),
    .ring_rst_n   (lane_ring_rst_n[3]),
    .phy_rst_tx_n (phy3_rst_tx_n),
    .phy_rst_rx_n (phy3_rst_rx_n),
    .lane_id      (3'd3),
    .phy_rx_data  (phy3_rx_data),
    .phy_tx_data  (phy3_tx_data),
    .phy_rate_24g (phy3_rate_24g),
    .phy_link_up  (phy3_link_up),
    .txf_valid    (lane_txf_valid[3]),
    .txf_ready    (lane_txf_ready[3]),
    .txf_data     (lane_txf_data[3]),
    .txf_sof      (lane_txf_sof[3]),
    .txf_eof      (lane_txf_eof[3]),
    .txs_valid    (lane_txs_valid[3]),
    .txs_data     (lane_txs_data[3]),
    .rxf_valid    (lane_rxf_valid[3]),
    .rxf_ready    (lane_rxf_ready[3]),
    .rxf_data     (lane_rxf_data[3]),
    .rxf_sof      (lane_rxf_sof[3]),
    .rxf_eof      (lane_rxf_eof[3]),
    .lst_ready    (lane_lst_ready[3]),
    .lst_link_up  (),
    .lst_rate_24g (),
    .lst_target   (target_query[0]),
    .lst_target_connected (lane_lst_target_connected[3]),
    .ring_in      (ring[3]),
    .ring_out     (ring[4]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[39:32]),
    .scan_out     (scan_out[39:32])
  );

  sme_lane u_lane4 (
    .core_clk     (core_clock),
    .tx24_clk     (tx24_clk),
    .tx12_clk     (tx12_clk),
    .ring_clk     (ring_clk),
    .phy_rx_clk   (phy4_rx_clk),
    .core_rst_n   (lane_core_rst_n[4]),
    .ring_rst_n   (lane_ring_rst_n[4]),
    .phy_rst_tx_n (phy4_rst_tx_n),
    .phy_rst_rx_n (phy4_rst_rx_n),
    .lane_id      (3'd4),
    .phy_rx_data  (phy4_rx_data),
    .phy_tx_data  (phy4_tx_data),
    .phy_rate_24g (phy4_rate_24g),
    .phy_link_up  (phy4_link_up),
    .txf_valid    (lane_txf_valid[4]),
    .txf_ready    (lane_txf_ready[4]),
    .txf_data     (lane_txf_data[4]),
    .txf_sof      (lane_txf_sof[4]),
    .txf_eof      (lane_txf_eof[4]),
    .txs_valid    (lane_txs_valid[4]),
    .txs_data     (lane_txs_data[4]),
    .rxf_valid    (lane_rxf_valid[4]),
    .rxf_ready    (lane_rxf_ready[4]),
    .rxf_data     (lane_rxf_data[4]),
    .rxf_sof      (lane_rxf_sof[4]),
    .rxf_eof      (lane_rxf_eof[4]),
    .lst_ready    (lane_lst_ready[4]),
    .lst_link_up  (),
    .lst_rate_24g (),
    .lst_target   (target_query[1]),
    .lst_target_connected (lane_lst_target_connected[4]),
    .ring_in      (ring[4]),
    .ring_out     (ring[5]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[47:40]),
    .scan_out     (scan_out[47:40])
  );

  sme_lane u_lane5 (
    .core_clk     (core_clock),
    .tx24_clk     (tx24_clk),
    .tx12_clk     (tx12_clk),
    .ring_clk     (ring_clk),
    .phy_rx_clk   (phy5_rx_clk),
    .core_rst_n   (lane_core_rst_n[5]),
    .ring_rst_n   (lane_ring_rst_n[5]),
    .phy_rst_tx_n (phy5_rst_tx_n),
    .phy_rst_rx_n (phy5_rst_rx_n),
    .lane_id      (3'd5),
    .phy_rx_data  (phy5_rx_data),
    .phy_tx_data  (phy5_tx_data),
    .phy_rate_24g (phy5_rate_24g),
    .phy_link_up  (phy5_link_up),
    .txf_valid    (lane_txf_valid[5]),
    .txf_ready    (lane_txf_ready[5]),
    .txf_data     (lane_txf_data[5]),
    .txf_sof      (lane_txf_sof[5]),
    .txf_eof      (lane_txf_eof[5]),
    .txs_valid    (lane_txs_valid[5]),
    .txs_data     (lane_txs_data[5]),
    .rxf_valid    (lane_rxf_valid[5]),
    .rxf_ready    (lane_rxf_ready[5]),
    .rxf_data     (lane_rxf_data[5]),
    .rxf_sof      (lane_rxf_sof[5]),
    .rxf_eof      (lane_rxf_eof[5]),
    .lst_ready    (lane_lst_ready[5]),
    .lst_link_up  (),
    .lst_rate_24g (),
    .lst_target   (target_query[1]),
    .lst_target_connected (lane_lst_target_connected[5]),
    .ring_in      (ring[5]),
    .ring_out     (ring[6]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[55:48]),
    .scan_out     (scan_out[55:48])
  );

  sme_lane u_lane6 (
    .core_clk     (core_clock),
    .tx24_clk     (tx24_clk),
    .tx12_clk     (tx12_clk),
    .ring_clk     (ring_clk),
    .phy_rx_clk   (phy6_rx_clk),
    .core_rst_n   (lane_core_rst_n[6]),
    .ring_rst_n   (lane_ring_rst_n[6]),
    .phy_rst_tx_n (phy6_rst_tx_n),
    .phy_rst_rx_n (phy6_rst_rx_n),
    .lane_id      (3'd6),
    .phy_rx_data  (phy6_rx_data),
    .phy_tx_data  (phy6_tx_data),
    .phy_rate_24g (phy6_rate_24g),
    .phy_link_up  (phy6_link_up),
    .txf_valid    (lane_txf_valid[6]),
    .txf_ready    (lane_txf_ready[6]),
    .txf_data     (lane_txf_data[6]),
    .txf_sof      (lane_txf_sof[6]),
    .txf_eof      (lane_txf_eof[6]),
    .txs_valid    (lane_txs_valid[6]),
    .txs_data     (lane_txs_data[6]),
    .rxf_valid    (lane_rxf_valid[6]),
    .rxf_ready    (lane_rxf_ready[6]),
    .rxf_data     (lane_rxf_data[6]),
    .rxf_sof      (lane_rxf_sof[6]),
    .rxf_eof      (lane_rxf_eof[6]),
    .lst_ready    (lane_lst_ready[6]),
    .lst_link_up  (),
    .lst_rate_24g (),
    .lst_target   (target_query[1]),
    .lst_target_connected (lane_lst_target_connected[6]),
    .ring_in      (ring[6]),
    .ring_out     (ring[7]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[63:56]),
    .scan_out     (scan_out[63:56])
  );

  sme_lane u_lane7 (
    .core_clk     (core_clock),
    .tx24_clk     (tx24_clk),
    .tx12_clk     (tx12_clk),
    .ring_clk     (ring_clk),
    .phy_rx_clk   (phy7_rx_clk),
    .core_rst_n   (lane_core_rst_n[7]),
    .ring_rst_n   (lane_ring_rst_n[7]),
    .phy_rst_tx_n (phy7_rst_tx_n),
    .phy_rst_rx_n (phy7_rst_rx_n),
    .lane_id      (3'd7),
    .phy_rx_data  (phy7_rx_data),
    .phy_tx_data  (phy7_tx_data),
    .phy_rate_24g (phy7_rate_24g),
    .phy_link_up  (phy7_link_up),
    .txf_valid    (lane_txf_valid[7]),
    .txf_ready    (lane_txf_ready[7]),
    .txf_data     (lane_txf_data[7]),
    .txf_sof      (lane_txf_sof[7]),
    .txf_eof      (lane_txf_eof[7]),
    .txs_valid    (lane_txs_valid[7]),
    .txs_data     (lane_txs_data[7]),
    .rxf_valid    (lane_rxf_valid[7]),
    .rxf_ready    (lane_rxf_ready[7]),
    .rxf_data     (lane_rxf_data[7]),
    .rxf_sof      (lane_rxf_sof[7]),
    .rxf_eof      (lane_rxf_eof[7]),
    .lst_ready    (lane_lst_ready[7]),
    .lst_link_up  (),
    .lst_rate_24g (),
    .lst_target   (target_query[1]),
    .lst_target_connected (lane_lst_target_connected[7]),
    .ring_in      (ring[7]),
    .ring_out     (ring[8]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[71:64]),
    .scan_out     (scan_out[71:64])
  );
  // transfer logic
  sme_transfer u_transfer (
    .clk                (core_clock),
    .rst_n              (core_rst_n),
    .rst_both_n         (both_rst_n),
    .scan_en            (scan_en),
    .store_valid        (store_valid),
    .store_ready        (store_ready),
    .store_context      (store_context),
    .store_offset       (store_offset),
    .store_length       (store_length),
    .store_transfer_tag (store_transfer_tag),
    .xfr_valid          (xfr_valid),
    .xfr_ready          (xfr_ready),
    .xfr_command        (xfr_command),
    .xfr_context        (xfr_context),
    .xfr_host_address   (xfr_host_address),
    .xfr_byte_count     (xfr_byte_count),
    .xfr_target         (xfr_target),
    .repark_valid       (repark_valid),
    .repark_first       (repark_first),
    .repark_busy        (repark_busy),
    .repark_context     (repark_context),
    .restart_valid      (restart_valid),
    .restart_context    (restart_context),
    .dispatch_busy      (dispatch_busy),
    .waiting_valid      (waiting_valid),
    .waiting_target     (waiting_target),
    .cmf_valid          (cmf_valid),
    .cmf_ready          (cmf_ready),
    .cmf_context        (cmf_context),
    .cmf_target         (cmf_target),
    .target_address     (target_address),
    .cmf_block_address  (cmf_block_address),
    .cmf_byte_count     (cmf_byte_count),
    .drop_valid         (update_valid && update_drop != '0),
    .drop_context       (update_context),
    .drop_legs          (update_drop),
    .initiator_hash     (initiator_hash),
    .read_error_valid   (read_error_valid),
    .read_error_context (read_error_context),
    .burst_done_valid   (burst_done_valid),
    .burst_done_ready   (burst_done_ready),
    .burst_done_context (burst_done_context),
    .double_fetch       (double_fetch),
    .lane_ready         (lane_ready),
    .abort_valid        (abort_valid),
    .abort_taken        (abort_taken),
    .abort_command      (abort_command),
    .abort_context      (abort_context),
    .target_query       (target_query),
    .lane_target_connected (lane_target_connected),
    .frame_start_valid  (frame_start_valid),
    .frame_start_command (frame_start_command),
    .frame_start_context (frame_start_context),
    .status_credit      (status_credit),
    .txf_valid          (txf_valid),
    .txf_ready          (txf_ready),
    .txf_data           (txf_data),
    .txf_sof            (txf_sof),
    .txf_eof            (txf_eof),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast)
  );

  // register ring node 0
  sme_control_registers u_registers (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .test_enable        (scan_en),
    .ring_in            (ring_in),
    .ring_out           (ring[0]),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .initiator_address  (initiator_address),
    .target_address     (target_address),
    .xfer_rdy_timeout   (xfer_rdy_timeout),
    .response_timeout   (response_timeout),
    .release_valid      (release_valid),
    .release_ready      (release_ready),
    .release_all        (release_all),
    .release_context    (release_context),
    .free_count         (free_count),
    .quarantine_count   (quarantine_count),
    .double_fetch       (double_fetch),
    .read_error_counted (read_error_counted),
    .unmatched          (unmatched)
  );

  assign ring_out = ring[LANES];

  // contexts
  sme_context_map u_context_map (
    .clk                (core_clock),
    .rst_n              (core_rst_n),
    .rst_both_n         (both_rst_n),
    .pick_valid         (pick_valid),
    .pick_context       (pick_context),
    .take               (take),
    .free_valid         (free_valid),
    .free_context       (free_context),
    .free_drain         (free_drain),
    .quarantine_valid   (quarantine_valid),
    .quarantine_context (quarantine_context),
    .release_valid      (release_valid),
    .release_ready      (release_ready),
    .release_all        (release_all),
    .release_context    (release_context),
    .lane_empty         (lane_empty),
    .intake_idle        (xfer_rdy_idle),
    .response_idle      (response_idle),
    .free_count         (free_count),
    .quarantine_count   (quarantine_count)
  );

  // A lane is empty when neither its partition nor the top holds a frame.
  assign lane_empty = ~lane_rxf_valid & lane_idle;

  sme_context_port u_context_port (
    .clk                (core_clock),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .request_valid      (row_request_valid),
    .request_write      (row_request_write),
    .request_peek       (row_request_peek),
    .request_context    (row_request_context),
    .request_row        (row_request_row),
    .request_finish     (row_request_finish),
    .request_drop       (row_request_drop),
    .request_grant      (row_request_grant),
    .release_lock       (row_release),
    .read_valid         (row_read_valid),
    .read_peek          (row_read_peek),
    .read_context       (row_read_context),
    .read_busy          (row_read_busy),
    .read_row           (row_read),
    .finish_ready       (finish_ready),
    .update_valid       (update_valid),
    .update_context     (update_context),
    .update_row         (update_row),
    .update_finish      (update_finish),
    .update_drop        (update_drop)
  );

  // command splitter
  sme_splitter u_splitter (
    .clk                     (core_clock),
    .rst_n                   (core_rst_n),
    .test_enable             (scan_en),
    .now_tick                (now_tick),
    .cmd_valid               (cmd_valid),
    .cmd_ready               (cmd_ready),
    .cmd_data                (cmd_data),
    .pick_valid              (pick_valid),
    .pick_context            (pick_context),
    .take                    (take),
    .command_read_valid      (command_read_valid),
    .command_read_grant      (command_read_grant),
    .command_read_context    (command_read_context),
    .command_read_data_valid (command_read_data_valid),
    .command_read_block      (command_read_block),
    .command_read_data       (command_read_data),
    .row_request_valid       (row_request_valid[PORT_SPLITTER]),
    .row_request_context     (row_request_context[PORT_SPLITTER]),
    .row_request_row         (row_request_row[PORT_SPLITTER]),
    .row_request_grant       (row_request_grant[PORT_SPLITTER]),
    .cmf_valid               (cmf_valid),
    .cmf_ready               (cmf_ready),
    .cmf_context             (cmf_context),
    .cmf_target              (cmf_target),
    .cmf_block_address       (cmf_block_address),
    .cmf_byte_count          (cmf_byte_count)
  );

  assign row_request_write[PORT_SPLITTER] = 1'b1;
  assign row_request_peek[PORT_SPLITTER] = 1'b0;
  assign row_request_finish[PORT_SPLITTER] = 1'b0;
  assign row_request_drop[PORT_SPLITTER] = '0;
  assign row_release[PORT_SPLITTER] = 1'b0;

  // received frames
  sme_rx_intake u_rx_intake (
    .clk                     (core_clock),
    .rst_n                   (core_rst_n),
    .test_enable             (scan_en),
    .now_tick                (now_tick),
    .rxf_valid               (rxf_valid),
    .rxf_ready               (rxf_ready),
    .rxf_data                (rxf_data),
    .rxf_sof                 (rxf_sof),
    .rxf_eof                 (rxf_eof),
    .burst_done_valid        (burst_done_valid),
    .burst_done_ready        (burst_done_ready),
    .burst_done_context      (burst_done_context),
    .drop_valid              (update_valid && update_drop != '0),
    .drop_context            (update_context),
    .drop_legs               (update_drop),
    .row_request_valid       (row_request_valid[PORT_INTAKE]),
    .row_request_write       (row_request_write[PORT_INTAKE]),
    .row_request_peek        (row_request_peek[PORT_INTAKE]),
    .row_request_context     (row_request_context[PORT_INTAKE]),
    .row_request_row         (row_request_row[PORT_INTAKE]),
    .row_request_drop        (row_request_drop[PORT_INTAKE]),
    .row_request_grant       (row_request_grant[PORT_INTAKE]),
    .row_release             (row_release[PORT_INTAKE]),
    .row_read_valid          (row_read_valid[PORT_INTAKE]),
    .row_read_busy           (row_read_busy),
    .row_read                (row_read),
    .command_read_valid      (command_read_valid[0]),
    .command_read_grant      (command_read_grant[0]),
    .command_read_context    (command_read_context[0]),
    .command_read_data_valid (command_read_data_valid[0]),
    .command_read_block      (command_read_block),
    .command_read_data       (command_read_data),
    .store_valid             (store_valid),
    .store_ready             (store_ready),
    .store_context           (store_context),
    .store_offset            (store_offset),
    .store_length            (store_length),
    .store_transfer_tag      (store_transfer_tag),
    .xfr_valid               (xfr_valid),
    .xfr_ready               (xfr_ready),
    .xfr_command             (xfr_command),
    .xfr_context             (xfr_context),
    .xfr_host_address        (xfr_host_address),
    .xfr_byte_count          (xfr_byte_count),
    .xfr_target              (xfr_target),
    .repark_valid            (repark_valid),
    .repark_first            (repark_first),
    .repark_busy             (repark_busy),
    .repark_context          (repark_context),
    .restart_valid           (restart_valid),
    .restart_context         (restart_context),
    .dispatch_busy           (dispatch_busy),
    .waiting_valid           (waiting_valid),
    .waiting_target          (waiting_target),
    .response_valid          (response_valid),
    .response_ready          (response_ready),
    .response_tag            (response_tag),
    .response_leg            (response_leg),
    .response_scsi_status    (response_scsi_status),
    .unmatched               (unmatched[0]),
    .lane_idle               (lane_idle),
    .xfer_rdy_idle           (xfer_rdy_idle),
    .response_idle           (response_idle)
  );

  assign row_request_finish[PORT_INTAKE] = 1'b0;

  // response merger and completions
  sme_merger u_merger (
    .clk                     (core_clock),
    .rst_n                   (core_rst_n),
    .test_enable             (scan_en),
    .now_tick                (now_tick),
    .response_valid          (response_valid),
    .response_ready          (response_ready),
    .response_tag            (response_tag),
    .response_leg            (response_leg),
    .response_scsi_status    (response_scsi_status),
    .row_request_valid       (row_request_valid[PORT_MERGER]),
    .row_request_write       (row_request_write[PORT_MERGER]),
    .row_request_peek        (row_request_peek[PORT_MERGER]),
    .row_request_context     (row_request_context[PORT_MERGER]),
    .row_request_row         (row_request_row[PORT_MERGER]),
    .row_request_finish      (row_request_finish[PORT_MERGER]),
    .row_request_drop        (row_request_drop[PORT_MERGER]),
    .row_request_grant       (row_request_grant[PORT_MERGER]),
    .row_release             (row_release[PORT_MERGER]),
    .row_read_valid          (row_read_valid[PORT_MERGER]),
    .row_read_busy           (row_read_busy),
    .row_read                (row_read),
    .finish_ready            (finish_ready),
    .update_finish           (update_finish),
    .update_context          (update_context),
    .update_row              (update_row),
    .command_read_valid      (command_read_valid[1]),
    .command_read_grant      (command_read_grant[1]),
    .command_read_context    (command_read_context[1]),
    .command_read_data_valid (command_read_data_valid[1]),
    .command_read_data       (command_read_data),
    .cpl_valid               (cpl_valid),
    .cpl_ready               (cpl_ready),
    .cpl_data                (cpl_data),
    .free_valid              (free_valid),
    .free_context            (free_context),
    .free_drain              (free_drain),
    .quarantine_valid        (quarantine_valid),
    .quarantine_context      (quarantine_context),
    .unmatched               (unmatched[1])
  );

  // leg supervisor
  sme_supervisor u_supervisor (
    .clk                (core_clock),
    .rst_n              (core_rst_n),
    .test_enable             (scan_en),
    .now_tick           (now_tick),
    .xfer_rdy_timeout   (xfer_rdy_timeout),
    .response_timeout   (response_timeout),
    .txs_valid          (txs_valid),
    .txs_data           (txs_data),
    .frame_start_valid  (frame_start_valid),
    .frame_start_command (frame_start_command),
    .frame_start_context (frame_start_context),
    .status_credit      (status_credit),
    .allocate_valid     (take),
    .allocate_context   (pick_context),
    .abort_valid        (abort_valid),
    .abort_taken        (abort_taken),
    .abort_command      (abort_command),
    .abort_context      (abort_context),
    .read_error_valid   (read_error_valid),
    .read_error_context (read_error_context),
    .row_request_valid  (row_request_valid[PORT_SUPERVISOR]),
    .row_request_write  (row_request_write[PORT_SUPERVISOR]),
    .row_request_peek   (row_request_peek[PORT_SUPERVISOR]),
    .row_request_context (row_request_context[PORT_SUPERVISOR]),
    .row_request_row    (row_request_row[PORT_SUPERVISOR]),
    .row_request_finish (row_request_finish[PORT_SUPERVISOR]),
    .row_request_drop   (row_request_drop[PORT_SUPERVISOR]),
    .row_request_grant  (row_request_grant[PORT_SUPERVISOR]),
    .row_release        (row_release[PORT_SUPERVISOR]),
    .row_read_valid     (row_read_valid[PORT_SUPERVISOR]),
    .row_read_peek      (row_read_peek),
    .row_read_context   (row_read_context),
    .row_read_busy      (row_read_busy),
    .row_read           (row_read),
    .read_error_counted (read_error_counted)
  );

  // Pass-through, one instance per stage so each can sit in its channel.
  // The middle stage holds the complement. The scan flops have only a QN
  // output and synthesis keeps each register's polarity, so the stages then
  // need no inverters between them.
  sme_pass_stage #(
    .WIDTH (PT_BITS)
  ) u_pass_stage0 (
    .clk      (core_clock),
    .data_in  (pt_in),
    .data_out (pass_first)
  );

  sme_pass_stage #(
    .WIDTH (PT_BITS)
  ) u_pass_stage1 (
    .clk      (core_clock),
    .data_in  (~pass_first),
    .data_out (pass_second_n)
  );

  sme_pass_stage #(
    .WIDTH (PT_BITS)
  ) u_pass_stage2 (
    .clk      (core_clock),
    .data_in  (~pass_second_n),
    .data_out (pt_out)
  );

  // Hold the top's chain ends in flops of their domains until the chains
  // are stitched in layout: chains 0 to 6 on core_clk, chain 7 on ring_clk.
  always_ff @(posedge core_clock) begin
    scan_core_end <= scan_in[TOP_SCAN_CHAINS-2:0];
  end

  always_ff @(posedge ring_clk) begin
    scan_ring_end <= scan_in[TOP_SCAN_CHAINS-1];
  end

  assign scan_out[TOP_SCAN_CHAINS-1:0] = {scan_ring_end, scan_core_end};

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic checks_on = 1'b0;
  always_ff @(posedge core_clock) if (!core_rst_n) checks_on <= 1'b1;

  // A received frame is taken only for a command whose context was taken
  // before the frame left its partition whole. The time it left follows the
  // frame through the top's receive slice and parser to the intake's job,
  // the parked XFER_RDYs or the merger. The stamp is taken at the partition's
  // port so that the check runs with a partition netlist as well; a frame
  // that waits inside the partition across a release is left to the bench.
  realtime context_taken [CONTEXTS];
  realtime top_arrivals [LANES][$];
  realtime event_arrived [LANES];
  realtime job_arrived;
  realtime parked_arrived [2][CONTEXTS];
  realtime slot_arrived [2];
  realtime response_arrived;
  realtime merger_arrived;
  logic [1:0] xfr_valid_before;

  always_ff @(posedge core_clock) begin
    xfr_valid_before <= xfr_valid;
    if (!core_rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        top_arrivals[lane].delete();
      end
    end else begin
      if (take) begin
        context_taken[pick_context] <= $realtime;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_rxf_valid[lane] && lane_rxf_ready[lane] && lane_rxf_eof[lane]) begin
          top_arrivals[lane].push_back($realtime);
        end
        if (rxf_valid[lane] && rxf_ready[lane] && rxf_eof[lane] && top_arrivals[lane].size() != 0) begin
          event_arrived[lane] <= top_arrivals[lane].pop_front();
        end
        if (u_rx_intake.event_ready[lane]) begin
          if (u_rx_intake.event_response[lane]) begin
            response_arrived <= event_arrived[lane];
          end else begin
            job_arrived <= event_arrived[lane];
          end
        end
      end
      for (int leg = 0; leg < 2; leg++) begin
        if (u_rx_intake.park_set[leg]) begin
          parked_arrived[leg][u_rx_intake.job_context] <= job_arrived;
        end
        if (u_rx_intake.repark_set[leg]
            && parked_arrived[leg][u_rx_intake.repark_held_context[leg]] < context_taken[u_rx_intake.repark_held_context[leg]]) begin
          parked_arrived[leg][u_rx_intake.repark_held_context[leg]] <= $realtime;
        end
        if (u_rx_intake.xfr_load[leg]) begin
          slot_arrived[leg] <= parked_arrived[leg][u_rx_intake.job_context];
        end
      end
      if (response_valid && response_ready) begin
        merger_arrived <= response_arrived;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (core_rst_n && checks_on) begin
      for (int leg = 0; leg < 2; leg++) begin
        if (xfr_valid[leg] && !xfr_valid_before[leg]) begin
          assert (slot_arrived[leg] > context_taken[xfr_context[leg]])
            else $error("XFER_RDY taken for context %0d arrived at %0t, before the context was taken at %0t",
                        xfr_context[leg], slot_arrived[leg], context_taken[xfr_context[leg]]);
        end
      end
      if (row_request_valid[PORT_MERGER] && row_request_write[PORT_MERGER] && row_request_grant[PORT_MERGER]) begin
        assert (merger_arrived > context_taken[row_request_context[PORT_MERGER]])
          else $error("RESPONSE taken for context %0d arrived at %0t, before the context was taken at %0t",
                      row_request_context[PORT_MERGER], merger_arrived, context_taken[row_request_context[PORT_MERGER]]);
      end
    end
  end

  // A leg is live for the fetch from its command's take until the fetch
  // sees the leg's drop. No staging entry is fetched for a leg that is not
  // live, unless the entry is marked dead for it from the start.
  logic [1:0] fetch_live [CONTEXTS];
  logic [1:0] allocate_dead;

  assign allocate_dead = u_transfer.u_fetch.request_dead | u_transfer.u_fetch.drop_now;

  always_ff @(posedge core_clock) begin
    if (take) begin
      fetch_live[pick_context] <= 2'b11;
    end
    if (u_transfer.u_fetch.drop_valid) begin
      fetch_live[u_transfer.u_fetch.drop_context] <= fetch_live[u_transfer.u_fetch.drop_context]
                                                     & ~u_transfer.u_fetch.drop_legs;
    end
    if (core_rst_n && checks_on && u_transfer.u_fetch.allocate) begin
      assert (fetch_live[u_transfer.u_fetch.request_context][u_transfer.u_fetch.lookup_leg]
              || allocate_dead[u_transfer.u_fetch.lookup_leg])
        else $error("staging entry fetched for context %0d leg %0d after the leg was dropped",
                    u_transfer.u_fetch.request_context, u_transfer.u_fetch.lookup_leg);
    end
  end
`endif

endmodule
