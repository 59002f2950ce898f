// Receive capture and ALIGN deletion
module sme_lane_rx_capture
  import sme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [DWORD_BITS-1:0] phy_rx_data,

  output logic                  push_valid,
  output logic [DWORD_BITS-1:0] push_data,
  input  logic                  push_ready,
  input  logic                  push_active,

  // overflow count snapshot for the ring side
  input  logic                  snapshot_request,
  output logic                  snapshot_acknowledge,
  output logic [31:0]           snapshot_value
);

  localparam logic [DWORD_BITS-1:0] ALIGN_DWORD = {K_PRIM, PRIM_LEAD, P_ALIGN};

  logic [DWORD_BITS-1:0] captured;
  logic [DWORD_BITS-1:0] held;
  logic                  held_align;
  logic                  overflow;
  logic [15:0]           overflow_low;
  logic [15:0]           overflow_high;
  logic                  overflow_carry;
  logic                  overflow_step;

  // capture at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= ALIGN_DWORD;
    end else begin
      captured <= phy_rx_data;
    end
  end

  // mark ALIGNs a stage ahead of the push, then drop them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= ALIGN_DWORD;
      held_align <= 1'b1;
    end else begin
      held <= captured;
      held_align <= (captured == ALIGN_DWORD);
    end
  end

  assign push_valid = !held_align;
  assign push_data = held;

  // count elastic buffer overflows, stopping at all ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= push_valid && push_active && !push_ready;
    end
  end

  assign overflow_step = overflow && !((overflow_high == 16'hFFFF) && (overflow_low == 16'hFFFF));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_low <= '0;
      overflow_high <= '0;
      overflow_carry <= 1'b0;
    end else begin
      if (overflow_step) begin
        overflow_low <= overflow_low + 1'b1;
      end
      overflow_carry <= overflow_step && (overflow_low == 16'hFFFF);
      if (overflow_carry) begin
        overflow_high <= overflow_high + 1'b1;
      end
    end
  end

  // hold the count for the ring side until its next request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
      snapshot_value <= '0;
    end else if (snapshot_request != snapshot_acknowledge && !overflow_carry) begin
      snapshot_acknowledge <= snapshot_request;
      snapshot_value <= {overflow_high, overflow_low};
    end
  end

endmodule
