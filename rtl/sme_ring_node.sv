// Register ring node
module sme_ring_node
  import sme_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           node_id,
  input  logic [RING_BITS-1:0] ring_in,
  output logic [RING_BITS-1:0] ring_out,

  output logic                 reg_write,
  output logic                 reg_read,
  output logic [7:0]           reg_address,
  output logic [31:0]          reg_wdata,
  input  logic [31:0]          reg_rdata,
  input  logic                 reg_error
);

  logic        word_valid;
  logic        word_write;
  logic        word_response;
  logic [3:0]  word_node;
  logic        request_here;

  assign word_valid = ring_in[47];
  assign word_write = ring_in[46];
  assign word_response = ring_in[45];
  assign word_node = ring_in[43:40];
  assign request_here = word_valid && !word_response && (word_node == node_id);

  // access the parent's registers
  assign reg_write = request_here && word_write;
  assign reg_read = request_here && !word_write;
  assign reg_address = ring_in[39:32];
  assign reg_wdata = ring_in[31:0];

  // pass the word on, answered if it was ours
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out <= '0;
    end else if (request_here) begin
      ring_out[47:46] <= ring_in[47:46];
      ring_out[45] <= 1'b1;
      ring_out[44] <= reg_error;
      ring_out[43:32] <= ring_in[43:32];
      ring_out[31:0] <= word_write ? ring_in[31:0] : reg_rdata;
    end else begin
      ring_out <= ring_in;
    end
  end

endmodule
