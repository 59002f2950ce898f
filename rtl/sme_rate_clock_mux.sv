// Lane rate clock mux
module sme_rate_clock_mux (
  input  logic tx24_clk,
  input  logic tx12_clk,
  input  logic ring_clk,
  input  logic test_mode,
  input  logic rst_tx_n,
  input  logic rate_24g,

  output logic tx24_root,
  output logic tx24_rst_n,
  output logic tx12_root,
  output logic tx12_rst_n,
  output logic enable_24g,
  output logic lane_clk
);

  logic tx24_reset_synced_n;
  logic tx12_reset_synced_n;
  logic rate_24g_on_24;
  logic enable_12g_on_24;
  logic rate_24g_on_12;
  logic enable_24g_on_12;
  logic enable_12g;
  logic enable_12g_function;
  logic gated_24g;
  logic gated_12g;
  logic [1:0] settled_24;
  logic [1:0] settled_12;

  // test muxes at the roots
  sme_clock_mux u_tx24_test_mux (
    .clock_0   (tx24_clk),
    .clock_1   (ring_clk),
    .select    (test_mode),
    .clock_out (tx24_root)
  );

  sme_clock_mux u_tx12_test_mux (
    .clock_0   (tx12_clk),
    .clock_1   (ring_clk),
    .select    (test_mode),
    .clock_out (tx12_root)
  );

  // The legs take the transmit reset through plain synchronizers.
  sme_sync u_tx24_reset (
    .clk   (tx24_root),
    .rst_n (1'b1),
    .d     (rst_tx_n),
    .q     (tx24_reset_synced_n)
  );

  sme_sync u_tx12_reset (
    .clk   (tx12_root),
    .rst_n (1'b1),
    .d     (rst_tx_n),
    .q     (tx12_reset_synced_n)
  );

  assign tx24_rst_n = test_mode ? rst_tx_n : tx24_reset_synced_n;
  assign tx12_rst_n = test_mode ? rst_tx_n : tx12_reset_synced_n;

  // 24G leg: on when selected and the 12G leg is seen off
  sme_sync u_rate_on_24 (
    .clk   (tx24_root),
    .rst_n (tx24_rst_n),
    .d     (rate_24g),
    .q     (rate_24g_on_24)
  );

  // The enable synchronizers have no reset, so each leg sees the other's
  // real state through a reset as well.
  sme_sync u_enable_12g_on_24 (
    .clk   (tx24_root),
    .rst_n (1'b1),
    .d     (enable_12g),
    .q     (enable_12g_on_24)
  );

  // The synchronizers read 12G until the pin's value has passed them, so a
  // leg stays off for that long after its reset. Otherwise the 12G leg can
  // start beside a running 24G leg at power-on and cut a short pulse.
  always_ff @(posedge tx24_root) begin
    if (!tx24_rst_n) begin
      settled_24 <= 2'b00;
    end else begin
      settled_24 <= {settled_24[0], 1'b1};
    end
  end

  // The 24G leg runs through a transmit reset once the 12G leg is seen off,
  // so the lane logic gets edges for its synchronous reset even when no leg
  // ran at power-on. It keeps its state until the synchronizers settle.
  always_ff @(posedge tx24_root) begin
    if (!tx24_rst_n) begin
      enable_24g <= !enable_12g_on_24;
    end else if (settled_24[1]) begin
      enable_24g <= rate_24g_on_24 && !enable_12g_on_24;
    end
  end

  // 12G leg: on when deselected and the 24G leg is seen off
  sme_sync u_rate_on_12 (
    .clk   (tx12_root),
    .rst_n (tx12_rst_n),
    .d     (rate_24g),
    .q     (rate_24g_on_12)
  );

  sme_sync u_enable_24g_on_12 (
    .clk   (tx12_root),
    .rst_n (1'b1),
    .d     (enable_24g),
    .q     (enable_24g_on_12)
  );

  // hold the leg off until its synchronizers settle
  always_ff @(posedge tx12_root) begin
    if (!tx12_rst_n) begin
      settled_12 <= 2'b00;
    end else begin
      settled_12 <= {settled_12[0], 1'b1};
    end
  end

  always_ff @(posedge tx12_root) begin
    if (!tx12_rst_n) begin
      enable_12g <= 1'b0;
    end else begin
      enable_12g <= settled_12[1] && !rate_24g_on_12 && !enable_24g_on_12;
    end
  end

  // Test mode forces the 24G leg on and the 12G leg off through the gates
  // themselves, so the enable flops can shift without stopping lane_clk.
  assign enable_12g_function = enable_12g && !test_mode;

  sme_clock_gate u_gate_24g (
    .clk         (tx24_root),
    .enable      (enable_24g),
    .test_enable (test_mode),
    .gated_clk   (gated_24g)
  );

  sme_clock_gate u_gate_12g (
    .clk         (tx12_root),
    .enable      (enable_12g_function),
    .test_enable (1'b0),
    .gated_clk   (gated_12g)
  );

  sme_clock_or u_lane_clock (
    .clock_0   (gated_24g),
    .clock_1   (gated_12g),
    .clock_out (lane_clk)
  );

endmodule
