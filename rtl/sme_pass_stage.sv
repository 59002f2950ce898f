// Pass-through register stage
module sme_pass_stage #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Data only, so no reset: the parity engine qualifies its own words.
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
