// Single-clock FIFO
module sme_sync_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] pop_data
);

  logic [WIDTH-1:0]   memory [DEPTH];
  logic [ADDR_BITS:0] write_pointer;
  logic [ADDR_BITS:0] read_pointer;

  assign valid = (write_pointer != read_pointer);
  assign full = (write_pointer == {~read_pointer[ADDR_BITS], read_pointer[ADDR_BITS-1:0]});
  assign pop_data = memory[read_pointer[ADDR_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push && !full) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop && valid) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && !full) begin
      memory[write_pointer[ADDR_BITS-1:0]] <= push_data;
    end
  end

endmodule
