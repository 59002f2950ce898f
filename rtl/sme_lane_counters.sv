// Lane event counters
module sme_lane_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_sent,
  input  logic        frame_received,
  input  logic        open_reject,
  input  logic        nak,
  input  logic        ack_timeout,
  input  logic        invalid_dword,
  input  logic        crc_error,
  input  logic [2:0]  overflow_gray,

  // snapshot handshake with the ring side
  input  logic        snapshot_request,
  input  logic [2:0]  snapshot_index,
  output logic        snapshot_acknowledge,
  output logic [31:0] snapshot_value
);

  logic [31:0] count [8];
  logic [7:0]  increment;
  logic [2:0]  overflow_binary;
  logic [2:0]  overflow_seen;
  logic [2:0]  overflow_delta;
  logic [32:0] overflow_sum;
  logic        overflow_primed;

  assign overflow_binary = {overflow_gray[2], overflow_gray[2] ^ overflow_gray[1],
                            overflow_gray[2] ^ overflow_gray[1] ^ overflow_gray[0]};
  assign overflow_delta = overflow_binary - overflow_seen;
  assign overflow_sum = {1'b0, count[7]} + {30'h0, overflow_delta};

  assign increment = {1'b0, crc_error, invalid_dword, ack_timeout, nak, open_reject, frame_received, frame_sent};

  // saturating counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        count[i] <= '0;
      end
      overflow_seen <= '0;
      overflow_primed <= 1'b0;
    end else begin
      for (int i = 0; i < 7; i++) begin
        if (increment[i] && count[i] != 32'hFFFF_FFFF) begin
          count[i] <= count[i] + 1'b1;
        end
      end
      // take the receive side's count as the start after a lane reset
      overflow_seen <= overflow_binary;
      overflow_primed <= 1'b1;
      if (overflow_primed) begin
        count[7] <= overflow_sum[32] ? 32'hFFFF_FFFF : overflow_sum[31:0];
      end
    end
  end

  // The value is held from the request edge until the next request, and
  // the ring side reads it only after the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
      snapshot_value <= '0;
    end else if (snapshot_request != snapshot_acknowledge) begin
      snapshot_acknowledge <= snapshot_request;
      snapshot_value <= count[snapshot_index];
    end
  end

endmodule
