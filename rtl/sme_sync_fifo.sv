// Single-clock FIFO
module sme_sync_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] pop_data
);

  logic [DEPTH-1:0][WIDTH-1:0] memory;
  logic [ADDR_BITS:0] write_pointer;
  logic [ADDR_BITS:0] read_pointer;
  logic [DEPTH-1:0]   write_select;

  assign valid = (write_pointer != read_pointer);
  assign full = (write_pointer == {~read_pointer[ADDR_BITS], read_pointer[ADDR_BITS-1:0]});
  assign pop_data = memory[read_pointer[ADDR_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      write_select <= DEPTH'(1);
    end else begin
      if (push && !full) begin
        write_pointer <= write_pointer + 1'b1;
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop && valid) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // write each entry on its own gated clock, chosen by a one-hot select
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    // Keep each entry in a register of its own, because a memory written on
    // several clocks cannot be mapped to flops.
    logic [WIDTH-1:0] word;

    sme_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && !full && write_select[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign memory[i] = word;
  end

endmodule
