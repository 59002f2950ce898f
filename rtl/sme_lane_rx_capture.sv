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

  output logic [2:0]            overflow_gray
);

  localparam logic [DWORD_BITS-1:0] ALIGN_DWORD = {K_PRIM, PRIM_LEAD, P_ALIGN};

  logic [DWORD_BITS-1:0] captured;
  logic [DWORD_BITS-1:0] held;
  logic                  held_align;
  logic [2:0]            overflow_count;
  logic [2:0]            overflow_next;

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

  // Count overflows in Gray code. The lane side takes the difference after
  // a plain synchronizer.
  assign overflow_next = overflow_count + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_count <= '0;
      overflow_gray <= '0;
    end else if (push_valid && push_active && !push_ready) begin
      overflow_count <= overflow_next;
      overflow_gray <= overflow_next ^ (overflow_next >> 1);
    end
  end

endmodule
