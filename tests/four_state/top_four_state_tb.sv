// Top four-state reset check

module top_four_state_tb;

  import sme_pkg::*;

  localparam realtime RESET_NS = 200.0;
  localparam realtime IDLE_NS = 3000.0;
  localparam logic [DWORD_BITS-1:0] IDLE_DWORD = {4'b1000, 8'hBC, 24'h000002};

  // clocks
  logic core_clk = 0;
  logic tx24_clk = 0;
  logic tx12_clk = 0;
  logic ring_clk = 0;
  logic [LANES-1:0] phy_rx_clk = '0;

  always #0.476 core_clk = !core_clk;
  always #0.833 tx24_clk = !tx24_clk;
  always #1.6665 tx12_clk = !tx12_clk;
  always #5.0 ring_clk = !ring_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    initial begin
      #(0.1 * lane);
      forever #0.83325 phy_rx_clk[lane] = !phy_rx_clk[lane];
    end
  end

  // inputs held idle
  logic                     rst_core_n = 0;
  logic                     rst_ring_n = 0;
  logic [LANES-1:0]         phy_rst_tx_n = '0;
  logic [LANES-1:0]         phy_rst_rx_n = '0;
  logic [LANES-1:0]         phy_rate_24g = '1;
  logic [LANES-1:0]         phy_link_up = '0;
  logic [DWORD_BITS-1:0]    phy_rx_data = IDLE_DWORD;

  // outputs
  logic                     cmd_ready;
  logic                     cpl_valid;
  logic [63:0]              cpl_data;
  logic                     axi_arvalid;
  logic [AXI_ID_BITS-1:0]   axi_arid;
  logic [AXI_ADDR_BITS-1:0] axi_araddr;
  logic [7:0]               axi_arlen;
  logic                     axi_rready;
  logic [RING_BITS-1:0]     ring_out;
  logic [PT_BITS-1:0]       pt_out;
  logic [SCAN_CHAINS-1:0]   scan_out;
  logic [DWORD_BITS-1:0]    phy_tx_data [LANES];

  sataran_sme dut (
    .core_clk      (core_clk),
    .tx24_clk      (tx24_clk),
    .tx12_clk      (tx12_clk),
    .ring_clk      (ring_clk),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .cmd_valid     (1'b0),
    .cmd_ready     (cmd_ready),
    .cmd_data      ('0),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (1'b0),
    .cpl_data      (cpl_data),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b0),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .axi_rid       ('0),
    .axi_rdata     ('0),
    .axi_rresp     ('0),
    .axi_rlast     (1'b0),
    .ring_in       ('0),
    .ring_out      (ring_out),
    .pt_in         ('0),
    .pt_out        (pt_out),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .phy0_rx_clk   (phy_rx_clk[0]),
    .phy0_rx_data  (phy_rx_data),
    .phy0_tx_data  (phy_tx_data[0]),
    .phy0_rate_24g (phy_rate_24g[0]),
    .phy0_link_up  (phy_link_up[0]),
    .phy0_rst_tx_n (phy_rst_tx_n[0]),
    .phy0_rst_rx_n (phy_rst_rx_n[0]),
    .phy1_rx_clk   (phy_rx_clk[1]),
    .phy1_rx_data  (phy_rx_data),
    .phy1_tx_data  (phy_tx_data[1]),
    .phy1_rate_24g (phy_rate_24g[1]),
    .phy1_link_up  (phy_link_up[1]),
    .phy1_rst_tx_n (phy_rst_tx_n[1]),
    .phy1_rst_rx_n (phy_rst_rx_n[1]),
    .phy2_rx_clk   (phy_rx_clk[2]),
    .phy2_rx_data  (phy_rx_data),
    .phy2_tx_data  (phy_tx_data[2]),
    .phy2_rate_24g (phy_rate_24g[2]),
    .phy2_link_up  (phy_link_up[2]),
    .phy2_rst_tx_n (phy_rst_tx_n[2]),
    .phy2_rst_rx_n (phy_rst_rx_n[2]),
    .phy3_rx_clk   (phy_rx_clk[3]),
    .phy3_rx_data  (phy_rx_data),
    .phy3_tx_data  (phy_tx_data[3]),
    .phy3_rate_24g (phy_rate_24g[3]),
    .phy3_link_up  (phy_link_up[3]),
    .phy3_rst_tx_n (phy_rst_tx_n[3]),
    .phy3_rst_rx_n (phy_rst_rx_n[3]),
    .phy4_rx_clk   (phy_rx_clk[4]),
    .phy4_rx_data  (phy_rx_data),
    .phy4_tx_data  (phy_tx_data[4]),
    .phy4_rate_24g (phy_rate_24g[4]),
    .phy4_link_up  (phy_link_up[4]),
    .phy4_rst_tx_n (phy_rst_tx_n[4]),
    .phy4_rst_rx_n (phy_rst_rx_n[4]),
    .phy5_rx_clk   (phy_rx_clk[5]),
    .phy5_rx_data  (phy_rx_data),
    .phy5_tx_data  (phy_tx_data[5]),
    .phy5_rate_24g (phy_rate_24g[5]),
    .phy5_link_up  (phy_link_up[5]),
    .phy5_rst_tx_n (phy_rst_tx_n[5]),
    .phy5_rst_rx_n (phy_rst_rx_n[5]),
    .phy6_rx_clk   (phy_rx_clk[6]),
    .phy6_rx_data  (phy_rx_data),
    .phy6_tx_data  (phy_tx_data[6]),
    .phy6_rate_24g (phy_rate_24g[6]),
    .phy6_link_up  (phy_link_up[6]),
    .phy6_rst_tx_n (phy_rst_tx_n[6]),
    .phy6_rst_rx_n (phy_rst_rx_n[6]),
    .phy7_rx_clk   (phy_rx_clk[7]),
    .phy7_rx_data  (phy_rx_data),
    .phy7_tx_data  (phy_tx_data[7]),
    .phy7_rate_24g (phy_rate_24g[7]),
    .phy7_link_up  (phy_link_up[7]),
    .phy7_rst_tx_n (phy_rst_tx_n[7]),
    .phy7_rst_rx_n (phy_rst_rx_n[7])
  );

  // Control outputs, valid and ready of each handshake, the ring word's
  // valid bit and the dword flags toward each PHY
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
      judge("cmd_ready", cmd_ready);
      judge("cpl_valid", cpl_valid);
      judge("axi_arvalid", axi_arvalid);
      judge("axi_rready", axi_rready);
      judge("ring_out[47]", ring_out[47]);
      for (int lane = 0; lane < LANES; lane++) begin
        judge($sformatf("phy%0d_tx_data[35:32]", lane), phy_tx_data[lane][35:32]);
      end
    end
  end

  // power-on reset, then idle with the links up
  initial begin
    $display("four_state: top, resets held for %0.0f ns", RESET_NS);
    #(RESET_NS);
    phy_link_up = '1;
    rst_core_n = 1;
    rst_ring_n = 1;
    phy_rst_tx_n = '1;
    phy_rst_rx_n = '1;
    $display("four_state: resets released at %0.1f ns", $realtime);
    checking = 1;
    #(IDLE_NS / 2);
    $display("four_state: idle at %0.1f ns, %0d unknown so far", $realtime, failures);
    #(IDLE_NS / 2);
    report_data();
    report_unknown();
    if (failures == 0) begin
      $display("FOUR STATE PASS: top, %0d control outputs known through %0.0f ns of idle", judged.size(), IDLE_NS);
    end else begin
      $display("FOUR STATE FAIL: top, %0d of %0d control outputs unknown", failures, judged.size());
    end
    $finish;
  end

  // data outputs, listed but not judged
  task automatic report_data();
    $display("four_state: cpl_data unknown bits %0d", count_unknown(cpl_data));
    $display("four_state: axi_araddr unknown bits %0d", count_unknown(axi_araddr));
    $display("four_state: ring_out[46:0] unknown bits %0d", count_unknown(ring_out[46:0]));
    $display("four_state: pt_out unknown bits %0d", count_unknown(pt_out));
    for (int lane = 0; lane < LANES; lane++) begin
      $display("four_state: phy%0d_tx_data %h", lane, phy_tx_data[lane]);
    end
  endtask

  function automatic int count_unknown(logic [PT_BITS-1:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < PT_BITS; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

endmodule
