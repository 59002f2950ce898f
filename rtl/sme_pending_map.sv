// Pending event map with a lowest-index pick
module sme_pending_map #(
  parameter int SIZE = 512,
  parameter int SETS = 2,
  localparam int INDEX_BITS = $clog2(SIZE)
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [SETS-1:0]                  set_valid,
  input  logic [SETS-1:0][INDEX_BITS-1:0]  set_index,

  output logic                             pick_valid,
  output logic [INDEX_BITS-1:0]            pick_index,
  input  logic                             take
);

  localparam int GROUPS = SIZE / 16;
  localparam int GROUP_BITS = INDEX_BITS - 4;

  logic [SIZE-1:0]        pending;
  logic [SIZE-1:0]        set_mask;
  logic [SIZE-1:0]        take_mask;
  logic [GROUP_BITS-1:0]  group_pick;
  logic [15:0]            group_bits;
  logic                   take_pending;
  logic [INDEX_BITS-1:0]  take_index;

  // decode the updates
  always_comb begin
    set_mask = '0;
    take_mask = '0;
    for (int port = 0; port < SETS; port++) begin
      if (set_valid[port]) begin
        set_mask[set_index[port]] = 1'b1;
      end
    end
    take_mask[take_index] = take_pending;
  end

  // Clear a taken entry a cycle later, which keeps the taker's logic off
  // the wide decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_pending <= 1'b0;
    end else begin
      take_pending <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      take_index <= pick_index;
    end
  end

  // A set of an entry that still waits merges with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~take_mask) | set_mask;
    end
  end

  // choose the lowest group of 16 with a pending entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_pick <= '0;
    end else begin
      for (int group = GROUPS - 1; group >= 0; group--) begin
        if (|pending[group*16 +: 16]) begin
          group_pick <= GROUP_BITS'(group);
        end
      end
    end
  end

  // Pick the lowest entry of that group from the map as it stands. A taken
  // entry still shows in the map for two cycles, so the pick is withheld
  // for those cycles. A group that has just emptied gives no pick until the
  // group choice catches up.
  assign group_bits = pending[group_pick*16 +: 16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_index <= '0;
    end else begin
      pick_valid <= (|group_bits) && !take && !take_pending;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (group_bits[bit_index]) begin
          pick_index <= {group_pick, 4'(bit_index)};
        end
      end
    end
  end

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // a take follows a pick
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!take || pick_valid);
    end
  end
`endif

endmodule
