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

  logic test_mode_n;

  // In test mode the pin drives the domain reset directly, because these
  // flops stay out of the scan chains. Kit cells keep the bypass a mux of
  // its own, so synthesis cannot fold the pin into the registers' reset logic
  // and the functional mode holds it off by case analysis.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (stage[STAGES-1]),
    .A2 (test_mode_n),
    .B1 (rst_async_n),
    .B2 (test_mode),
    .Y  (rst_n)
  );

endmodule
