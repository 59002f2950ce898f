// Reset synchronizer
module sme_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  // assert at once, release on the clock
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // In test mode the pin drives the domain reset directly, because these
  // flops stay out of the scan chains.
  assign rst_n = test_mode ? rst_async_n : stage[STAGES-1];

endmodule
