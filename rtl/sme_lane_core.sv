// Lane core-side interface
module sme_lane_core
  import sme_pkg::*;
#(
  parameter int TXF_FREE_BITS = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // frame words from the top
  input  logic                     txf_valid,
  output logic                     txf_ready,
  input  logic [31:0]              txf_data,
  input  logic                     txf_sof,
  input  logic                     txf_eof,

  // frame status to the top
  output logic                     txs_valid,
  output logic [11:0]              txs_data,

  // received frames to the top
  output logic                     rxf_valid,
  input  logic                     rxf_ready,
  output logic [31:0]              rxf_data,
  output logic                     rxf_sof,
  output logic                     rxf_eof,

  // transmit FIFO, write side
  output logic                     fifo_valid,
  input  logic                     fifo_ready,
  output logic [33:0]              fifo_data,
  input  logic [TXF_FREE_BITS-1:0] fifo_free,
  input  logic                     fifo_active,

  // status FIFO, read side
  input  logic                     status_valid,
  output logic                     status_ready,
  input  logic [2:0]               status_code,
  input  logic                     status_active,

  // receive FIFO, read side
  input  logic                     receive_valid,
  output logic                     receive_ready,
  input  logic [33:0]              receive_data,

  input  logic                     receive_active,

  // lane state, already synchronized
  input  logic                     lane_ready,
  output logic                     lst_ready
);

  localparam int LIMIT = FRAMES_IN_FLIGHT + 4;
  localparam int PENDING_DEPTH = 1 << $clog2(LIMIT);
  localparam int PENDING_BITS = $clog2(PENDING_DEPTH + 1);

  logic                    word_valid;
  logic [31:0]             word_data;
  logic                    word_sof;
  logic                    word_eof;
  logic                    word_keep;
  logic                    in_frame;
  logic                    discard;
  logic                    aborting;

  logic                    pending_push;
  logic                    pending_pop;
  logic                    pending_valid;
  logic                    pending_full;
  logic [8:0]              pending_head;
  logic [PENDING_BITS-1:0] pending_count;
  logic                    pending_nonempty;
  logic                    held_valid;
  logic [2:0]              held_code;
  logic                    held_take;

  // register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data <= '0;
      word_sof <= 1'b0;
      word_eof <= 1'b0;
    end else begin
      word_valid <= txf_valid && txf_ready;
      word_data <= txf_data;
      word_sof <= txf_sof;
      word_eof <= txf_eof;
    end
  end

  // Words of a frame cut by a lane reset are taken and dropped up to the
  // next SOF, so the lane never sees a frame without its descriptor. A
  // descriptor taken while the lane is down is still queued and reported as
  // aborted.
  assign word_keep = word_valid && !discard && !aborting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (word_valid && word_eof) begin
        in_frame <= 1'b0;
      end else if (word_valid && word_sof) begin
        in_frame <= 1'b1;
      end
      if (aborting && (in_frame || (word_valid && !word_eof))) begin
        discard <= 1'b1;
      end else if (txf_valid && txf_ready && txf_sof) begin
        discard <= 1'b0;
      end
    end
  end

  assign fifo_valid = word_keep;
  assign fifo_data = {word_sof, word_eof, word_data};

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // the free-space margin never lets a kept word meet a full FIFO
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && word_keep && fifo_active) begin
      assert (fifo_ready);
    end
  end
`endif

  // Hold each status one stage after the FIFO to keep the FIFO's pointer
  // logic and the pending queue's out of one cycle.
  assign status_ready = !held_valid || held_take;
  assign held_take = held_valid && pending_nonempty && !aborting;

  always_ff @(posedge clk) begin
    if (!rst_n || aborting) begin
      held_valid <= 1'b0;
      held_code <= TXS_ACK;
    end else if (status_ready) begin
      held_valid <= status_valid;
      if (status_valid) begin
        held_code <= status_code;
      end
    end
  end

  // descriptors of frames not yet reported
  assign pending_push = word_valid && word_sof && !discard;
  assign pending_pop = pending_nonempty && (aborting || held_valid);

  sme_sync_fifo #(.WIDTH(9), .DEPTH(PENDING_DEPTH)) u_pending (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (1'b0),
    .push        (pending_push),
    .push_data   (word_data[8:0]),
    .full        (pending_full),
    .pop         (pending_pop),
    .valid       (pending_valid),
    .pop_data    (pending_head)
  );

  // The count and its non-empty flag stand in for the queue's own flags on
  // the short paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= '0;
      pending_nonempty <= 1'b0;
    end else begin
      pending_count <= pending_count + PENDING_BITS'(pending_push) - PENDING_BITS'(pending_pop);
      pending_nonempty <= pending_push || (pending_count > PENDING_BITS'(1))
                       || ((pending_count == PENDING_BITS'(1)) && !pending_pop);
`ifndef SYNTHESIS
      if (checks_on) assert (pending_valid == pending_nonempty);
`endif
    end
  end

  // A lane or receive reset takes the status FIFO down. Every frame still
  // pending is then reported as aborted, one a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborting <= 1'b1;
    end else begin
      aborting <= !status_active || (aborting && (pending_count > PENDING_BITS'(1) || (pending_nonempty && !pending_pop)));
    end
  end

  // Ready is registered, so it allows for the word taken now and the one in
  // the port register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txf_ready <= 1'b0;
    end else begin
      txf_ready <= fifo_active && lane_ready && !aborting && !pending_full
                && (fifo_free >= TXF_FREE_BITS'(3))
                && (pending_count <= PENDING_BITS'(LIMIT - 3));
    end
  end

  // ready only after the lane has closed and cleared behind a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lst_ready <= 1'b0;
    end else begin
      lst_ready <= lane_ready && fifo_active && status_active && receive_active && !aborting;
    end
  end

  // report statuses in the order taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txs_valid <= 1'b0;
      txs_data <= '0;
    end else begin
      txs_valid <= pending_pop;
      if (pending_pop) begin
        txs_data <= {aborting ? TXS_ABORTED : held_code, pending_head};
      end
    end
  end

  // received frames out through a register slice
  // The slice empties when the lane side goes down, so rxf_valid stays low
  // through a lane reset.
  sme_register_slice #(.WIDTH(34)) u_receive_slice (
    .clk         (clk),
    .rst_n       (rst_n && receive_active),
    .test_enable (test_enable),
    .in_valid    (receive_valid),
    .in_ready    (receive_ready),
    .in_data     (receive_data),
    .out_valid   (rxf_valid),
    .out_ready   (rxf_ready),
    .out_data    ({rxf_sof, rxf_eof, rxf_data})
  );

endmodule
