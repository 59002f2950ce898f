// Data fetch, staging, lane dispatch and feeders
module sme_transfer
  import sme_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  // power-on: core and ring resets asserted together
  input  logic                      rst_both_n,
  input  logic                      scan_en,

  // XFER_RDY accepted by the top, for its leg's progress table
  input  logic [1:0]                store_valid,
  output logic [1:0]                store_ready,
  input  logic [7:0]                store_context,
  input  logic [23:0]               store_offset,
  input  logic [23:0]               store_length,
  input  logic [15:0]               store_transfer_tag,

  // bursts whose XFER_RDY is stored, one stream per leg
  input  logic [1:0]                xfr_valid,
  output logic [1:0]                xfr_ready,
  input  logic [1:0]                xfr_command,
  input  logic [1:0][7:0]           xfr_context,
  input  logic [1:0][47:0]          xfr_host_address,
  input  logic [1:0][23:0]          xfr_byte_count,
  input  logic [1:0][3:0]           xfr_target,

  // jobs handed back to the intake while their lane is busy
  output logic [1:0]                repark_valid,
  output logic [1:0]                repark_first,
  input  logic [1:0]                repark_busy,
  output logic [1:0][7:0]           repark_context,
  output logic [1:0]                restart_valid,
  output logic [1:0][7:0]           restart_context,
  input  logic [1:0]                dispatch_busy,
  output logic [1:0]                waiting_valid,
  output logic [1:0][3:0]           waiting_target,

  // COMMAND frames to send, one queue per leg
  input  logic [1:0]                cmf_valid,
  output logic [1:0]                cmf_ready,
  input  logic [1:0][7:0]           cmf_context,
  input  logic [1:0][3:0]           cmf_target,
  input  logic [1:0][31:0]          cmf_block_address,
  input  logic [1:0][23:0]          cmf_byte_count,

  // leg failed or context freed: drop all work for it
  input  logic                      drop_valid,
  input  logic [7:0]                drop_context,
  input  logic [1:0]                drop_legs,

  // target table, read as a lane takes a job
  input  logic [15:0][63:0]         target_address,

  // initiator address for the hashed source field, one copy for each lane
  input  logic [LANES-1:0][23:0]    initiator_hash,

  // AXI read error seen for a context
  output logic                      read_error_valid,
  output logic [7:0]                read_error_context,

  // last DATA frame of a burst handed to its lane
  output logic [1:0]                burst_done_valid,
  input  logic [1:0]                burst_done_ready,
  output logic [1:0][7:0]           burst_done_context,

  // one pulse per double fetch
  output logic                      double_fetch,

  // lane state
  input  logic [LANES-1:0]          lane_ready,

  // jobs of lanes that lost their link, reported as aborted frames
  output logic [1:0]                abort_valid,
  input  logic [1:0]                abort_taken,
  output logic [1:0]                abort_command,
  output logic [1:0][7:0]           abort_context,

  // each leg's target query to its lanes, and the lanes connected to it
  output logic [1:0][63:0]          target_query,
  input  logic [LANES-1:0]          lane_target_connected,

  // frames started on each lane, and room in its status queue
  output logic [LANES-1:0]          frame_start_valid,
  output logic [LANES-1:0]          frame_start_command,
  output logic [LANES-1:0][7:0]     frame_start_context,
  input  logic [LANES-1:0]          status_credit,

  // frame words to each lane
  output logic [LANES-1:0]          txf_valid,
  input  logic [LANES-1:0]          txf_ready,
  output logic [LANES-1:0][31:0]    txf_data,
  output logic [LANES-1:0]          txf_sof,
  output logic [LANES-1:0]          txf_eof,

  // AXI4 read master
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
  input  logic                      axi_rlast
);

  localparam int SLOTS = 16;

  logic                    drop_valid_q;
  logic [7:0]              drop_context_q;
  logic [1:0]              drop_legs_q;

  // leg interfaces
  logic [1:0]              lookup_valid;
  logic [1:0][7:0]         lookup_context;
  logic [1:0][13:0]        lookup_chunk;
  logic [1:0][47:0]        lookup_host_address;
  logic [1:0][23:0]        lookup_byte_count;
  logic [1:0]              lookup_attach;
  logic [1:0]              lookup_done;
  logic [1:0]              lookup_blocked;
  logic [4:0]              lookup_entry;
  logic [31:0]             entry_ready;
  logic [1:0]              copy_pending;
  logic [1:0]              detach_valid;
  logic [1:0][4:0]         detach_entry;
  logic [1:0]              detach_copied;

  // staging read grant
  logic [SLOTS-1:0]        slot_request;
  logic [SLOTS-1:0][9:0]   slot_address;
  logic [SLOTS-1:0]        slot_last;
  logic [SLOTS-1:0]        slot_epoch;
  logic [SLOTS-1:0]        grant;
  logic                    read_valid;
  logic [9:0]              read_address;
  logic [3:0]              read_slot;
  logic                    read_last;
  logic                    read_epoch;

  // staging write and broadcast
  logic                    write_valid;
  logic                    write_ready;
  logic [9:0]              write_address;
  logic [255:0]            write_data;
  logic [1:0]              bus_valid;
  logic [1:0][3:0]         bus_slot;
  logic [1:0][4:0]         bus_word;
  logic [1:0]              bus_last;
  logic [1:0]              bus_epoch;
  logic [1:0][255:0]       bus_data;

  // lanes
  logic [LANES-1:0]        gearbox_pop;
  logic [LANES-1:0]        copy_done;
  logic [LANES-1:0]        copy_done_half;
  logic [LANES-1:0]        copy_done_epoch;
  logic [LANES-1:0]        gearbox_valid;
  logic [LANES-1:0]        gearbox_ready;
  logic [LANES-1:0][7:0]   gearbox_address;
  logic [LANES-1:0][63:0]  gearbox_data;
  logic [LANES-1:0]        send_valid;
  logic [LANES-1:0]        send_command;
  logic [LANES-1:0][7:0]   send_context;
  logic [LANES-1:0][23:0]  send_offset;
  logic [LANES-1:0][10:0]  send_length;
  logic [LANES-1:0]        send_half;
  logic [LANES-1:0][15:0]  send_tag;
  logic [LANES-1:0][63:0]  send_target_address;
  logic [LANES-1:0][31:0]  send_block_address;
  logic [LANES-1:0][23:0]  send_byte_count;
  logic [LANES-1:0]        send_start;
  logic [LANES-1:0]        send_end;

  // Register the drop midway between the context port and the units that
  // act on it. Each unit registers it once more beside itself, so a drop
  // takes effect two cycles after the context port writes the row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid_q <= 1'b0;
    end else begin
      drop_valid_q <= drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    drop_context_q <= drop_context;
    drop_legs_q <= drop_legs;
  end

  // dispatchers, leg A on lanes 0-3 and leg B on lanes 4-7
  for (genvar leg = 0; leg < 2; leg++) begin : g_leg
    sme_dispatch u_dispatch (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_enable         (scan_en),
      .store_valid         (store_valid[leg]),
      .store_ready         (store_ready[leg]),
      .store_context       (store_context),
      .store_offset        (store_offset),
      .store_length        (store_length),
      .store_transfer_tag  (store_transfer_tag),
      .xfr_valid           (xfr_valid[leg]),
      .xfr_ready           (xfr_ready[leg]),
      .xfr_command         (xfr_command[leg]),
      .xfr_context         (xfr_context[leg]),
      .xfr_host_address    (xfr_host_address[leg]),
      .xfr_byte_count      (xfr_byte_count[leg]),
      .xfr_target          (xfr_target[leg]),
      .repark_valid        (repark_valid[leg]),
      .repark_first        (repark_first[leg]),
      .repark_busy         (repark_busy[leg]),
      .repark_context      (repark_context[leg]),
      .restart_valid       (restart_valid[leg]),
      .restart_context     (restart_context[leg]),
      .dispatch_busy       (dispatch_busy[leg]),
      .waiting_valid       (waiting_valid[leg]),
      .waiting_target      (waiting_target[leg]),
      .cmf_valid           (cmf_valid[leg]),
      .cmf_ready           (cmf_ready[leg]),
      .cmf_context         (cmf_context[leg]),
      .cmf_target          (cmf_target[leg]),
      .target_address      (target_address),
      .cmf_block_address   (cmf_block_address[leg]),
      .cmf_byte_count      (cmf_byte_count[leg]),
      .drop_in_valid       (drop_valid_q && drop_legs_q[leg]),
      .drop_in_context     (drop_context_q),
      .lane_ready          (lane_ready[4*leg +: 4]),
      .abort_valid         (abort_valid[leg]),
      .abort_taken         (abort_taken[leg]),
      .abort_command       (abort_command[leg]),
      .abort_context       (abort_context[leg]),
      .target_query        (target_query[leg]),
      .lane_target_connected (lane_target_connected[4*leg +: 4]),
      .lookup_valid        (lookup_valid[leg]),
      .lookup_context      (lookup_context[leg]),
      .lookup_chunk        (lookup_chunk[leg]),
      .lookup_host_address (lookup_host_address[leg]),
      .lookup_byte_count   (lookup_byte_count[leg]),
      .lookup_attach       (lookup_attach[leg]),
      .lookup_done         (lookup_done[leg]),
      .lookup_blocked      (lookup_blocked[leg]),
      .lookup_entry        (lookup_entry),
      .entry_ready         (entry_ready),
      .copy_pending        (copy_pending[leg]),
      .detach_valid        (detach_valid[leg]),
      .detach_entry        (detach_entry[leg]),
      .detach_copied       (detach_copied[leg]),
      .slot_request        (slot_request[8*leg +: 8]),
      .slot_address        (slot_address[8*leg +: 8]),
      .slot_last           (slot_last[8*leg +: 8]),
      .slot_epoch          (slot_epoch[8*leg +: 8]),
      .grant               (grant[8*leg +: 8]),
      .copy_done           (copy_done[4*leg +: 4]),
      .copy_done_half      (copy_done_half[4*leg +: 4]),
      .copy_done_epoch     (copy_done_epoch[4*leg +: 4]),
      .send_valid          (send_valid[4*leg +: 4]),
      .send_command        (send_command[4*leg +: 4]),
      .send_context        (send_context[4*leg +: 4]),
      .send_offset         (send_offset[4*leg +: 4]),
      .send_length         (send_length[4*leg +: 4]),
      .send_half           (send_half[4*leg +: 4]),
      .send_tag            (send_tag[4*leg +: 4]),
      .send_target_address (send_target_address[4*leg +: 4]),
      .send_block_address  (send_block_address[4*leg +: 4]),
      .send_byte_count     (send_byte_count[4*leg +: 4]),
      .send_start          (send_start[4*leg +: 4]),
      .send_end            (send_end[4*leg +: 4]),
      .burst_done_valid    (burst_done_valid[leg]),
      .burst_done_ready    (burst_done_ready[leg]),
      .burst_done_context  (burst_done_context[leg])
    );
  end

  sme_fetch u_fetch (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (scan_en),
    .rst_both_n          (rst_both_n),
    .lookup_valid        (lookup_valid),
    .lookup_context      (lookup_context),
    .lookup_chunk        (lookup_chunk),
    .lookup_host_address (lookup_host_address),
    .lookup_byte_count   (lookup_byte_count),
    .lookup_attach       (lookup_attach),
    .lookup_done         (lookup_done),
    .lookup_blocked      (lookup_blocked),
    .lookup_entry        (lookup_entry),
    .detach_valid        (detach_valid),
    .detach_entry        (detach_entry),
    .detach_copied       (detach_copied),
    .copy_pending        (copy_pending),
    .entry_ready         (entry_ready),
    .drop_in_valid       (drop_valid_q),
    .drop_in_context     (drop_context_q),
    .drop_in_legs        (drop_legs_q),
    .write_valid         (write_valid),
    .write_ready         (write_ready),
    .write_address       (write_address),
    .write_data          (write_data),
    .read_error_valid    (read_error_valid),
    .read_error_context  (read_error_context),
    .double_fetch        (double_fetch),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rid             (axi_rid),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast)
  );

  sme_slot_arbiter #(
    .SLOTS (SLOTS)
  ) u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_request (slot_request),
    .slot_address (slot_address),
    .slot_last    (slot_last),
    .slot_epoch   (slot_epoch),
    .gearbox_pop  (gearbox_pop),
    .grant_q      (grant),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_slot    (read_slot),
    .read_last    (read_last),
    .read_epoch   (read_epoch)
  );

  sme_staging u_staging (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_slot     (read_slot),
    .read_last     (read_last),
    .read_epoch    (read_epoch),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_address (write_address),
    .write_data    (write_data),
    .west_valid    (bus_valid[0]),
    .west_slot     (bus_slot[0]),
    .west_word     (bus_word[0]),
    .west_last     (bus_last[0]),
    .west_epoch    (bus_epoch[0]),
    .west_data     (bus_data[0]),
    .east_valid    (bus_valid[1]),
    .east_slot     (bus_slot[1]),
    .east_word     (bus_word[1]),
    .east_last     (bus_last[1]),
    .east_epoch    (bus_epoch[1]),
    .east_data     (bus_data[1])
  );

  // gearbox, frame buffer and feeder of each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LEG = lane / 4;

    sme_gearbox u_gearbox (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (scan_en),
      .in_valid       (bus_valid[LEG] && bus_slot[LEG][2:1] == 2'(lane % 4)),
      .in_half        (bus_slot[LEG][0]),
      .in_word        (bus_word[LEG]),
      .in_last        (bus_last[LEG]),
      .in_epoch       (bus_epoch[LEG]),
      .in_data        (bus_data[LEG]),
      .write_valid    (gearbox_valid[lane]),
      .write_ready    (gearbox_ready[lane]),
      .write_address  (gearbox_address[lane]),
      .write_data     (gearbox_data[lane]),
      .pop            (gearbox_pop[lane]),
      .copy_done      (copy_done[lane]),
      .copy_done_half (copy_done_half[lane]),
      .copy_done_epoch (copy_done_epoch[lane])
    );

    // Report each frame start to the lane's status queue.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_start_valid[lane] <= 1'b0;
      end else begin
        frame_start_valid[lane] <= send_start[lane];
      end
    end

    always_ff @(posedge clk) begin
      frame_start_command[lane] <= send_command[lane];
      frame_start_context[lane] <= send_context[lane];
    end

    sme_feeder u_feeder (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_enable         (scan_en),
      .initiator_hash      (initiator_hash[lane]),
      .send_valid          (send_valid[lane] && status_credit[lane]),
      .send_command        (send_command[lane]),
      .send_context        (send_context[lane]),
      .send_offset         (send_offset[lane]),
      .send_length         (send_length[lane]),
      .send_half           (send_half[lane]),
      .send_tag            (send_tag[lane]),
      .send_target_address (send_target_address[lane]),
      .send_block_address  (send_block_address[lane]),
      .send_byte_count     (send_byte_count[lane]),
      .send_start          (send_start[lane]),
      .send_end            (send_end[lane]),
      .gearbox_valid       (gearbox_valid[lane]),
      .gearbox_ready       (gearbox_ready[lane]),
      .gearbox_address     (gearbox_address[lane]),
      .gearbox_data        (gearbox_data[lane]),
      .txf_valid           (txf_valid[lane]),
      .txf_ready           (txf_ready[lane]),
      .txf_data            (txf_data[lane]),
      .txf_sof             (txf_sof[lane]),
      .txf_eof             (txf_eof[lane])
    );
  end

endmodule
