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

  // snapshot handshake with the ring side
  input  logic        snapshot_request,
  input  logic [2:0]  snapshot_index,
  output logic        snapshot_acknowledge,
  output logic [31:0] snapshot_value
);

  localparam int COUNTERS = 7;

  logic [15:0]         count_low [COUNTERS];
  logic [15:0]         count_high [COUNTERS];
  logic [COUNTERS-1:0] carry;
  logic [COUNTERS-1:0] increment;
  logic [COUNTERS-1:0] step;

  assign increment = {crc_error, invalid_dword, ack_timeout, nak, open_reject, frame_received, frame_sent};

  // Each count is two halves with a registered carry, which keeps the
  // increment short at lane_clk. A count stops at all ones.
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      step[i] = increment[i] && !((count_high[i] == 16'hFFFF) && (count_low[i] == 16'hFFFF));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        count_low[i] <= '0;
        count_high[i] <= '0;
      end
      carry <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (step[i]) begin
          count_low[i] <= count_low[i] + 1'b1;
        end
        carry[i] <= step[i] && (count_low[i] == 16'hFFFF);
        if (carry[i]) begin
          count_high[i] <= count_high[i] + 1'b1;
        end
      end
    end
  end

  // The value is held from the request edge until the next request, and
  // the ring side reads it only after the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
      snapshot_value <= '0;
    end else if (snapshot_request != snapshot_acknowledge && !carry[snapshot_index]) begin
      snapshot_acknowledge <= snapshot_request;
      snapshot_value <= {count_high[snapshot_index], count_low[snapshot_index]};
    end
  end

endmodule
