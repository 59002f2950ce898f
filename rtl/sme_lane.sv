// Lane partition
module sme_lane
  import sme_pkg::*;
  import sme_link_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  tx24_clk,
  input  logic                  tx12_clk,
  input  logic                  ring_clk,
  input  logic                  phy_rx_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_rst_n,
  input  logic                  phy_rst_tx_n,
  input  logic                  phy_rst_rx_n,
  input  logic [2:0]            lane_id,

  input  logic [DWORD_BITS-1:0] phy_rx_data,
  output logic [DWORD_BITS-1:0] phy_tx_data,
  input  logic                  phy_rate_24g,
  input  logic                  phy_link_up,

  input  logic                  txf_valid,
  output logic                  txf_ready,
  input  logic [31:0]           txf_data,
  input  logic                  txf_sof,
  input  logic                  txf_eof,
  output logic                  txs_valid,
  output logic [11:0]           txs_data,
  output logic                  rxf_valid,
  input  logic                  rxf_ready,
  output logic [31:0]           rxf_data,
  output logic                  rxf_sof,
  output logic                  rxf_eof,
  output logic                  lst_ready,
  output logic                  lst_link_up,
  output logic                  lst_rate_24g,
  input  logic [63:0]           lst_target,
  output logic                  lst_target_connected,

  input  logic [RING_BITS-1:0]  ring_in,
  output logic [RING_BITS-1:0]  ring_out,

  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // clocks and resets
  logic        core_reset_n;
  logic        lane_clk;
  logic        lane_rst_n;
  logic        rx_clk;
  logic        rx_rst_n;
  logic        tx24_root;
  logic        tx24_rst_n;
  logic        tx12_root;
  logic        tx12_rst_n;
  logic        enable_24g;

  // core-side FIFOs
  logic        txf_fifo_valid;
  logic        txf_fifo_ready;
  logic [33:0] txf_fifo_data;
  logic [4:0]  txf_fifo_free;
  logic        txf_core_active;
  logic        txf_lane_valid;
  logic        txf_lane_ready;
  logic [33:0] txf_lane_data;
  logic        txf_lane_active;

  logic        txs_lane_valid;
  logic        txs_lane_ready;
  logic [2:0]  txs_lane_code;
  logic        txs_lane_active;
  logic        txs_core_valid;
  logic        txs_core_ready;
  logic [2:0]  txs_core_code;
  logic        txs_core_active;

  logic        rxf_lane_push;
  logic        rxf_lane_ready;
  logic [33:0] rxf_lane_word;
  logic [5:0]  rxf_lane_free;
  logic        rxf_lane_active;
  logic        rxf_core_valid;
  logic        rxf_core_ready;
  logic [33:0] rxf_core_data;
  logic        rxf_core_active;

  // elastic buffer
  logic                  rx_push_valid;
  logic [DWORD_BITS-1:0] rx_push_data;
  logic                  rx_push_ready;
  logic                  rx_push_active;
  logic                  rx_snapshot_request;
  logic                  rx_snapshot_acknowledge;
  logic [31:0]           rx_snapshot_value;
  logic                  elastic_valid;
  logic [DWORD_BITS-1:0] elastic_dword;
  logic                  elastic_active;

  // lane_clk state
  logic        flush;
  logic        recovering;
  logic        lane_ready;
  logic        lane_link_up;
  logic        lane_rate_24g;
  logic        receive_up;
  logic        lane_fifo_rst_n;
  logic        lane_idle;
  logic        connected;
  logic        connected_flag;
  logic        remote_open;
  logic [63:0] remote_address;

  logic        head_valid;
  logic [63:0] head_destination;
  logic        command_valid;
  tx_command_t command;
  logic        command_done;
  logic [63:0] open_destination;
  logic [15:0] open_wait_time;
  logic [7:0]  open_pathway_count;
  logic        frame_enable;
  logic        frame_started;
  logic        frame_sent;
  logic        answer_valid;
  logic        answer_nak;
  logic        answer_sent;
  logic        rrdy_valid;
  logic        rrdy_sent;
  logic        timeout_event;

  logic        rx_rrdy;
  logic        rx_ack;
  logic        rx_nak;
  logic        rx_aip;
  logic        rx_open_accept;
  logic        rx_open_reject;
  logic        rx_reject_permanent;
  logic        rx_reject_pathway_blocked;
  logic        rx_done;
  logic        rx_close;
  logic        rx_break;
  logic        rx_open;
  logic [63:0] rx_open_destination;
  logic [63:0] rx_open_source;
  logic [15:0] rx_open_wait_time;
  logic        frame_received;
  logic        invalid_dword;
  logic        crc_error;

  // ring_clk state
  logic        snapshot_request;
  logic        lane_snapshot_request;
  logic        ring_rx_snapshot_request;
  logic [2:0]  snapshot_index;
  logic        snapshot_acknowledge;
  logic [31:0] snapshot_value;
  logic [15:0] retry_limit_ring;
  logic [15:0] ack_timeout_ring;
  logic [15:0] idle_limit_ring;
  logic [63:0] sas_address_ring;

  // lane_clk copies of the settings
  logic [15:0] retry_limit;
  logic [15:0] ack_timeout;
  logic [15:0] idle_limit;
  logic [63:0] sas_address;

  // core_clk state
  logic        core_lane_ready;
  logic        core_remote_open;
  logic [63:0] core_remote_address;
  logic [63:0] target;

  // scan placeholders, one per chain
  logic        scan_core;
  logic        scan_lane;
  logic        scan_rx;
  logic        scan_ring;
  logic        scan_tx24;
  logic        scan_tx12;
  logic        scan_lane_second;
  logic        scan_lane_third;

  // The top sends the core reset one stage early, and this flop takes the
  // port to a single load so that its hold buffers delay no other path.
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  // rate clock mux and lane_clk
  sme_rate_clock_mux u_rate_clock_mux (
    .tx24_clk   (tx24_clk),
    .tx12_clk   (tx12_clk),
    .ring_clk   (ring_clk),
    .test_mode  (test_mode),
    .rst_tx_n   (phy_rst_tx_n),
    .rate_24g   (phy_rate_24g),
    .tx24_root  (tx24_root),
    .tx24_rst_n (tx24_rst_n),
    .tx12_root  (tx12_root),
    .tx12_rst_n (tx12_rst_n),
    .enable_24g (enable_24g),
    .lane_clk   (lane_clk)
  );

  sme_clock_mux u_rx_test_mux (
    .clock_0   (phy_rx_clk),
    .clock_1   (ring_clk),
    .select    (test_mode),
    .clock_out (rx_clk)
  );

  sme_reset_sync u_lane_reset (
    .clk         (lane_clk),
    .rst_async_n (phy_rst_tx_n),
    .test_mode   (test_mode),
    .rst_n       (lane_rst_n)
  );

  sme_reset_sync u_rx_reset (
    .clk         (rx_clk),
    .rst_async_n (phy_rst_rx_n),
    .test_mode   (test_mode),
    .rst_n       (rx_rst_n)
  );

  // receive capture on rx_clk
  sme_lane_rx_capture u_rx_capture (
    .clk           (rx_clk),
    .rst_n         (rx_rst_n),
    .phy_rx_data   (phy_rx_data),
    .push_valid    (rx_push_valid),
    .push_data     (rx_push_data),
    .push_ready    (rx_push_ready),
    .push_active          (rx_push_active),
    .snapshot_request     (rx_snapshot_request),
    .snapshot_acknowledge (rx_snapshot_acknowledge),
    .snapshot_value       (rx_snapshot_value)
  );

  sme_sync u_rx_snapshot_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (ring_rx_snapshot_request),
    .q     (rx_snapshot_request)
  );

  sme_gray_fifo #(.WIDTH(DWORD_BITS), .DEPTH(8)) u_elastic_buffer (
    .wr_clk    (rx_clk),
    .wr_rst_n  (rx_rst_n),
    .wr_valid  (rx_push_valid),
    .wr_ready  (rx_push_ready),
    .wr_data   (rx_push_data),
    .wr_free   (),
    .wr_active (rx_push_active),
    .rd_clk    (lane_clk),
    .rd_rst_n  (lane_rst_n),
    .rd_valid  (elastic_valid),
    .rd_ready  (1'b1),
    .rd_data   (elastic_dword),
    .rd_active (elastic_active)
  );

  // core-side crossings
  sme_gray_fifo #(.WIDTH(34), .DEPTH(16)) u_txf_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (core_reset_n),
    .wr_valid  (txf_fifo_valid),
    .wr_ready  (txf_fifo_ready),
    .wr_data   (txf_fifo_data),
    .wr_free   (txf_fifo_free),
    .wr_active (txf_core_active),
    .rd_clk    (lane_clk),
    .rd_rst_n  (lane_fifo_rst_n),
    .rd_valid  (txf_lane_valid),
    .rd_ready  (txf_lane_ready),
    .rd_data   (txf_lane_data),
    .rd_active (txf_lane_active)
  );

  sme_gray_fifo #(.WIDTH(3), .DEPTH(8)) u_txs_fifo (
    .wr_clk    (lane_clk),
    .wr_rst_n  (lane_fifo_rst_n),
    .wr_valid  (txs_lane_valid),
    .wr_ready  (txs_lane_ready),
    .wr_data   (txs_lane_code),
    .wr_free   (),
    .wr_active (txs_lane_active),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_reset_n),
    .rd_valid  (txs_core_valid),
    .rd_ready  (txs_core_ready),
    .rd_data   (txs_core_code),
    .rd_active (txs_core_active)
  );

  sme_gray_fifo #(.WIDTH(34), .DEPTH(32), .LAST_BIT(32)) u_rxf_fifo (
    .wr_clk    (lane_clk),
    .wr_rst_n  (lane_fifo_rst_n),
    .wr_valid  (rxf_lane_push),
    .wr_ready  (rxf_lane_ready),
    .wr_data   (rxf_lane_word),
    .wr_free   (rxf_lane_free),
    .wr_active (rxf_lane_active),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_reset_n),
    .rd_valid  (rxf_core_valid),
    .rd_ready  (rxf_core_ready),
    .rd_data   (rxf_core_data),
    .rd_active (rxf_core_active)
  );

  // core interface
  sme_lane_core u_core (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .txf_valid      (txf_valid),
    .txf_ready      (txf_ready),
    .txf_data       (txf_data),
    .txf_sof        (txf_sof),
    .txf_eof        (txf_eof),
    .txs_valid      (txs_valid),
    .txs_data       (txs_data),
    .rxf_valid      (rxf_valid),
    .rxf_ready      (rxf_ready),
    .rxf_data       (rxf_data),
    .rxf_sof        (rxf_sof),
    .rxf_eof        (rxf_eof),
    .fifo_valid     (txf_fifo_valid),
    .fifo_ready     (txf_fifo_ready),
    .fifo_data      (txf_fifo_data),
    .fifo_free      (txf_fifo_free),
    .fifo_active    (txf_core_active),
    .status_valid   (txs_core_valid),
    .status_ready   (txs_core_ready),
    .status_code    (txs_core_code),
    .status_active  (txs_core_active),
    .receive_valid  (rxf_core_valid),
    .receive_ready  (rxf_core_ready),
    .receive_data   (rxf_core_data),
    .receive_active (rxf_core_active),
    .lane_ready     (core_lane_ready),
    .lst_ready      (lst_ready)
  );

  sme_sync #(.WIDTH(3)) u_core_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     ({lane_ready, phy_link_up, enable_24g}),
    .q     ({core_lane_ready, lst_link_up, lst_rate_24g})
  );

  // far side of the open connection on core_clk
  sme_mailbox #(
    .WIDTH (65)
  ) u_remote_mailbox (
    .source_clk        (lane_clk),
    .source_rst_n      (lane_rst_n),
    .source_data       ({remote_open, remote_address}),
    .destination_clk   (core_clk),
    .destination_rst_n (core_reset_n),
    .destination_data  ({core_remote_open, core_remote_address})
  );

  // Compare the registered query with the far address, so the answer to a
  // new lst_target comes out on the second core_clk edge after it.
  always_ff @(posedge core_clk) begin
    target <= lst_target;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lst_target_connected <= 1'b0;
    end else begin
      lst_target_connected <= core_remote_open && core_lane_ready && core_remote_address == target;
    end
  end

  // lane_clk synchronizers
  sme_sync #(.WIDTH(3)) u_lane_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     ({phy_link_up, enable_24g, snapshot_request}),
    .q     ({lane_link_up, lane_rate_24g, lane_snapshot_request})
  );

  // A receive reset or a link drop closes the lane's side of the core-side
  // FIFOs. The core side then reports every frame the lane holds as
  // aborted, and the lane ends its connection as for a core reset.
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      receive_up <= 1'b0;
    end else begin
      receive_up <= elastic_active && lane_link_up;
    end
  end

  assign lane_fifo_rst_n = lane_rst_n && receive_up;

  // The core side counts as down until every FIFO to it is up again, and
  // the lane stays not ready until its connection is closed behind that.
  assign flush = !(txf_lane_active && txs_lane_active && rxf_lane_active);

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      recovering <= 1'b1;
      lane_ready <= 1'b0;
      connected_flag <= 1'b0;
    end else begin
      connected_flag <= connected;
      if (flush) begin
        recovering <= 1'b1;
      end else if (lane_idle) begin
        recovering <= 1'b0;
      end
      lane_ready <= !flush && !recovering;
    end
  end

  // connection control
  sme_lane_connection u_connection (
    .clk                       (lane_clk),
    .rst_n                     (lane_rst_n),
    .link_up                   (lane_link_up),
    .flush                     (flush),
    .receive_up                (receive_up),
    .sas_address               (sas_address),
    .retry_limit               (retry_limit),
    .ack_timeout               (ack_timeout),
    .idle_limit                (idle_limit),
    .head_valid                (head_valid),
    .head_destination          (head_destination),
    .rx_rrdy                   (rx_rrdy),
    .rx_ack                    (rx_ack),
    .rx_nak                    (rx_nak),
    .rx_aip                    (rx_aip),
    .rx_open_accept            (rx_open_accept),
    .rx_open_reject            (rx_open_reject),
    .rx_reject_permanent       (rx_reject_permanent),
    .rx_reject_pathway_blocked (rx_reject_pathway_blocked),
    .rx_done                   (rx_done),
    .rx_close                  (rx_close),
    .rx_break                  (rx_break),
    .rx_open                   (rx_open),
    .rx_open_destination       (rx_open_destination),
    .rx_open_source            (rx_open_source),
    .rx_open_wait_time         (rx_open_wait_time),
    .tx_command_valid          (command_valid),
    .tx_command                (command),
    .tx_command_done           (command_done),
    .open_destination          (open_destination),
    .open_wait_time            (open_wait_time),
    .open_pathway_count        (open_pathway_count),
    .frame_enable              (frame_enable),
    .tx_frame_started          (frame_started),
    .status_valid              (txs_lane_valid),
    .status_code               (txs_lane_code),
    .status_ready              (txs_lane_ready),
    .connected                 (connected),
    .idle                      (lane_idle),
    .timeout_event             (timeout_event),
    .remote_open               (remote_open),
    .remote_address            (remote_address)
  );

  // link transmit
  sme_lane_transmit u_transmit (
    .clk                (lane_clk),
    .rst_n              (lane_rst_n),
    .test_enable        (scan_en),
    .flush              (flush),
    .receive_up         (receive_up),
    .rate_24g           (lane_rate_24g),
    .sas_address        (sas_address),
    .fifo_valid         (txf_lane_valid),
    .fifo_ready         (txf_lane_ready),
    .fifo_data          (txf_lane_data),
    .head_valid         (head_valid),
    .head_destination   (head_destination),
    .command_valid      (command_valid),
    .command            (command),
    .command_done       (command_done),
    .open_destination   (open_destination),
    .open_wait_time     (open_wait_time),
    .open_pathway_count (open_pathway_count),
    .frame_enable       (frame_enable),
    .frame_started      (frame_started),
    .answer_valid       (answer_valid),
    .answer_nak         (answer_nak),
    .answer_sent        (answer_sent),
    .rrdy_valid         (rrdy_valid),
    .rrdy_sent          (rrdy_sent),
    .phy_tx_data        (phy_tx_data),
    .frame_sent         (frame_sent)
  );

  // link receive
  sme_lane_receive u_receive (
    .clk                       (lane_clk),
    .rst_n                     (lane_rst_n),
    .test_enable               (scan_en),
    .flush                     (flush),
    .connected                 (connected),
    .in_valid                  (elastic_valid),
    .in_dword                  (elastic_dword),
    .rxf_push                  (rxf_lane_push),
    .rxf_word                  (rxf_lane_word),
    .rxf_ready                 (rxf_lane_ready),
    .rxf_free                  (rxf_lane_free),
    .answer_valid              (answer_valid),
    .answer_nak                (answer_nak),
    .answer_sent               (answer_sent),
    .rrdy_valid                (rrdy_valid),
    .rrdy_sent                 (rrdy_sent),
    .rx_rrdy                   (rx_rrdy),
    .rx_ack                    (rx_ack),
    .rx_nak                    (rx_nak),
    .rx_aip                    (rx_aip),
    .rx_open_accept            (rx_open_accept),
    .rx_open_reject            (rx_open_reject),
    .rx_reject_permanent       (rx_reject_permanent),
    .rx_reject_pathway_blocked (rx_reject_pathway_blocked),
    .rx_done                   (rx_done),
    .rx_close                  (rx_close),
    .rx_break                  (rx_break),
    .rx_open                   (rx_open),
    .rx_open_destination       (rx_open_destination),
    .rx_open_source            (rx_open_source),
    .rx_open_wait_time         (rx_open_wait_time),
    .frame_received            (frame_received),
    .invalid_dword             (invalid_dword),
    .crc_error                 (crc_error)
  );

  // counters and their snapshot for the ring
  sme_lane_counters u_counters (
    .clk                  (lane_clk),
    .rst_n                (lane_rst_n),
    .frame_sent           (frame_sent),
    .frame_received       (frame_received),
    .open_reject          (rx_open_reject),
    .nak                  (rx_nak),
    .ack_timeout          (timeout_event),
    .invalid_dword        (invalid_dword),
    .crc_error            (crc_error),
    .snapshot_request     (lane_snapshot_request),
    .snapshot_index       (snapshot_index),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_value       (snapshot_value)
  );

  // ring node and lane registers
  sme_lane_registers u_registers (
    .clk                  (ring_clk),
    .rst_n                (ring_rst_n),
    .lane_id              (lane_id),
    .ring_in              (ring_in),
    .ring_out             (ring_out),
    .link_up              (phy_link_up),
    .rate_24g             (enable_24g),
    .connected            (connected_flag),
    .ready                (lane_ready),
    .tx_reset_n           (phy_rst_tx_n),
    .rx_reset_n           (phy_rst_rx_n),
    .snapshot_request     (snapshot_request),
    .snapshot_index       (snapshot_index),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_value       (snapshot_value),
    .rx_snapshot_request     (ring_rx_snapshot_request),
    .rx_snapshot_acknowledge (rx_snapshot_acknowledge),
    .rx_snapshot_value       (rx_snapshot_value),
    .retry_limit          (retry_limit_ring),
    .ack_timeout          (ack_timeout_ring),
    .idle_limit           (idle_limit_ring),
    .sas_address          (sas_address_ring)
  );

  // Carry the ring settings into lane_clk as whole words. A ring write or
  // ring reset can change them under traffic, so every bit passes a
  // synchronizer and the copy loads only when two successive samples agree.
  // The settings change at most once a ring_clk cycle, and the 900 ps bound
  // keeps the bits of one change within a lane_clk period, so no two
  // successive samples both fall inside a change.
  logic [111:0] settings_synced;
  logic [111:0] settings_previous;
  logic         settings_clk;

  sme_sync #(.WIDTH(112)) u_settings_sync (
    .clk   (lane_clk),
    .rst_n (1'b1),
    .d     ({retry_limit_ring, ack_timeout_ring, idle_limit_ring, sas_address_ring}),
    .q     (settings_synced)
  );

  always_ff @(posedge lane_clk) begin
    settings_previous <= settings_synced;
  end

  sme_clock_gate u_settings_gate (
    .clk         (lane_clk),
    .enable      (settings_synced == settings_previous),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    {retry_limit, ack_timeout, idle_limit, sas_address} <= settings_previous;
  end

  // Scan outputs come from one flop in each chain's domain until the chains
  // are stitched in the layout.
  assign scan_out = {scan_lane_third, scan_lane_second, scan_tx12, scan_tx24,
                     scan_ring, scan_rx, scan_lane, scan_core};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      scan_core <= 1'b0;
    end else if (scan_en) begin
      scan_core <= scan_in[0];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      scan_lane <= 1'b0;
      scan_lane_second <= 1'b0;
      scan_lane_third <= 1'b0;
    end else if (scan_en) begin
      scan_lane <= scan_in[1];
      scan_lane_second <= scan_in[6];
      scan_lane_third <= scan_in[7];
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      scan_rx <= 1'b0;
    end else if (scan_en) begin
      scan_rx <= scan_in[2];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      scan_ring <= 1'b0;
    end else if (scan_en) begin
      scan_ring <= scan_in[3];
    end
  end

  always_ff @(posedge tx24_root) begin
    if (!tx24_rst_n) begin
      scan_tx24 <= 1'b0;
    end else if (scan_en) begin
      scan_tx24 <= scan_in[4];
    end
  end

  always_ff @(posedge tx12_root) begin
    if (!tx12_rst_n) begin
      scan_tx12 <= 1'b0;
    end else if (scan_en) begin
      scan_tx12 <= scan_in[5];
    end
  end

endmodule
