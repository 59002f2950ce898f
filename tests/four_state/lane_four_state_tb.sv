// Lane partition four-state reset check

module lane_four_state_tb;

  import sme_pkg::*;

  localparam realtime RESET_NS = 200.0;
  localparam realtime IDLE_NS = 3000.0;
  localparam logic [DWORD_BITS-1:0] IDLE_DWORD = {4'b1000, 8'hBC, 24'h000002};

  // clocks
  logic core_clk = 0;
  logic tx24_clk = 0;
  logic tx12_clk = 0;
  logic ring_clk = 0;
  logic phy_rx_clk = 0;

  always #0.476 core_clk = !core_clk;
  always #0.833 tx24_clk = !tx24_clk;
  always #1.6665 tx12_clk = !tx12_clk;
  always #5.0 ring_clk = !ring_clk;

  initial begin
    #0.1;
    forever #0.83325 phy_rx_clk = !phy_rx_clk;
  end

  // inputs held idle
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  logic phy_rst_tx_n = 0;
  logic phy_rst_rx_n = 0;
  logic phy_link_up = 0;

  // outputs
  logic [DWORD_BITS-1:0] phy_tx_data;
  logic                  txf_ready;
  logic                  txs_valid;
  logic [11:0]           txs_data;
  logic                  rxf_valid;
  logic [31:0]           rxf_data;
  logic                  rxf_sof;
  logic                  rxf_eof;
  logic                  lst_ready;
  logic                  lst_link_up;
  logic                  lst_rate_24g;
  logic [RING_BITS-1:0]  ring_out;
  logic [7:0]            scan_out;

  sme_lane dut (
    .core_clk     (core_clk),
    .tx24_clk     (tx24_clk),
    .tx12_clk     (tx12_clk),
    .ring_clk     (ring_clk),
    .phy_rx_clk   (phy_rx_clk),
    .core_rst_n   (core_rst_n),
    .ring_rst_n   (ring_rst_n),
    .phy_rst_tx_n (phy_rst_tx_n),
    .phy_rst_rx_n (phy_rst_rx_n),
    .lane_id      (3'd0),
    .phy_rx_data  (IDLE_DWORD),
    .phy_tx_data  (phy_tx_data),
    .phy_rate_24g (1'b1),
    .phy_link_up  (phy_link_up),
    .txf_valid    (1'b0),
    .txf_ready    (txf_ready),
    .txf_data     ('0),
    .txf_sof      (1'b0),
    .txf_eof      (1'b0),
    .txs_valid    (txs_valid),
    .txs_data     (txs_data),
    .rxf_valid    (rxf_valid),
    .rxf_ready    (1'b0),
    .rxf_data     (rxf_data),
    .rxf_sof      (rxf_sof),
    .rxf_eof      (rxf_eof),
    .lst_ready    (lst_ready),
    .lst_link_up  (lst_link_up),
    .lst_rate_24g (lst_rate_24g),
    .ring_in      ('0),
    .ring_out     (ring_out),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Control outputs, valid and ready of each handshake, the lane status,
  // the ring word's valid bit and the dword flags toward the PHY
  bit      judged [string];
  realtime first_unknown [string];
  realtime last_unknown [string];
  int      failures = 0;
  bit      checking = 0;

  task automatic judge(string name, logic [3:0] value);
    judged[name] = 1;
    if ($isunknown(value)) begin
      if (!first_unknown.exists(name)) begin
        first_unknown[name] = $realtime;
        failures++;
        $display("four_state: %s is unknown (%b) at %0.1f ns", name, value, $realtime);
      end
      last_unknown[name] = $realtime;
    end
  endtask

  // unknown intervals
  task automatic report_unknown();
    foreach (first_unknown[name]) begin
      $display("four_state: %s unknown from %0.1f to %0.1f ns%s", name, first_unknown[name], last_unknown[name],
               last_unknown[name] + 2.0 > $realtime ? ", still at the end" : "");
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      judge("txf_ready", txf_ready);
      judge("txs_valid", txs_valid);
      judge("rxf_valid", rxf_valid);
      judge("lst_ready", lst_ready);
      judge("lst_link_up", lst_link_up);
      judge("lst_rate_24g", lst_rate_24g);
      judge("ring_out[47]", ring_out[47]);
      judge("phy_tx_data[35:32]", phy_tx_data[35:32]);
    end
  end

  // power-on reset, then idle with the links up
  initial begin
    $display("four_state: lane, resets held for %0.0f ns", RESET_NS);
    #(RESET_NS);
    phy_link_up = 1;
    core_rst_n = 1;
    ring_rst_n = 1;
    phy_rst_tx_n = 1;
    phy_rst_rx_n = 1;
    $display("four_state: resets released at %0.1f ns", $realtime);
    checking = 1;
    #(IDLE_NS / 2);
    $display("four_state: idle at %0.1f ns, %0d unknown so far", $realtime, failures);
    #(IDLE_NS / 2);
    $display("four_state: txs_data %b, rxf_data %h, sof %b, eof %b", txs_data, rxf_data, rxf_sof, rxf_eof);
    $display("four_state: ring_out %h, phy_tx_data %h", ring_out, phy_tx_data);
    report_unknown();
    if (failures == 0) begin
      $display("FOUR STATE PASS: lane, %0d control outputs known through %0.0f ns of idle", judged.size(), IDLE_NS);
    end else begin
      $display("FOUR STATE FAIL: lane, %0d of %0d control outputs unknown", failures, judged.size());
    end
    $finish;
  end

endmodule
