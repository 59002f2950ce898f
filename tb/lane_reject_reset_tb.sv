// Lane status order across a receive reset after a permanent reject

`timescale 1ns/1ps

module lane_reject_reset_tb;

  import sme_pkg::*;

  localparam int TRIALS = 32;
  localparam real STEP_NS = 0.4;

  // clocks
  logic core_clk = 0;
  logic tx24_clk = 0;
  logic tx12_clk = 0;
  logic ring_clk = 0;
  logic rx_clk = 0;

  always #0.476 core_clk = ~core_clk;

  initial begin
    #0.2;
    forever #0.833 tx24_clk = ~tx24_clk;
  end

  initial begin
    #0.4;
    forever #1.6665 tx12_clk = ~tx12_clk;
  end

  initial begin
    #2.5;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    #0.7;
    forever #0.83325 rx_clk = ~rx_clk;
  end

  // ports
  logic        core_rst_n = 1;
  logic        ring_rst_n = 1;
  logic        phy_rst_tx_n = 1;
  logic        phy_rst_rx_n = 1;
  logic [35:0] phy_rx_data = {K_PRIM, PRIM_LEAD, P_IDLE};
  logic [35:0] phy_tx_data;
  logic        txf_valid = 0;
  logic        txf_ready;
  logic [31:0] txf_data = '0;
  logic        txf_sof = 0;
  logic        txf_eof = 0;
  logic        txs_valid;
  logic [11:0] txs_data;
  logic        rxf_valid;
  logic [31:0] rxf_data;
  logic        rxf_sof;
  logic        rxf_eof;
  logic        lst_ready;
  logic        lst_link_up;
  logic        lst_rate_24g;
  logic [47:0] ring_out;
  logic [7:0]  scan_out;

  sme_lane dut (
    .core_clk     (core_clk),
    .tx24_clk     (tx24_clk),
    .tx12_clk     (tx12_clk),
    .ring_clk     (ring_clk),
    .phy_rx_clk   (rx_clk),
    .core_rst_n   (core_rst_n),
    .ring_rst_n   (ring_rst_n),
    .phy_rst_tx_n (phy_rst_tx_n),
    .phy_rst_rx_n (phy_rst_rx_n),
    .lane_id      (3'd0),
    .phy_rx_data  (phy_rx_data),
    .phy_tx_data  (phy_tx_data),
    .phy_rate_24g (1'b1),
    .phy_link_up  (1'b1),
    .txf_valid    (txf_valid),
    .txf_ready    (txf_ready),
    .txf_data     (txf_data),
    .txf_sof      (txf_sof),
    .txf_eof      (txf_eof),
    .txs_valid    (txs_valid),
    .txs_data     (txs_data),
    .rxf_valid    (rxf_valid),
    .rxf_ready    (1'b1),
    .rxf_data     (rxf_data),
    .rxf_sof      (rxf_sof),
    .rxf_eof      (rxf_eof),
    .lst_ready    (lst_ready),
    .lst_link_up  (lst_link_up),
    .lst_rate_24g (lst_rate_24g),
    .ring_in      (48'h0),
    .ring_out     (ring_out),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h0),
    .scan_out     (scan_out)
  );

  int  errors = 0;
  int  address_frames = 0;
  bit  reject_due = 0;
  bit  break_due = 0;
  real reject_ns = 0.0;

  // watch the lane's dwords for the end of each OPEN and for its BREAKs
  always @(negedge tx24_clk) begin
    if (phy_tx_data == {K_PRIM, PRIM_LEAD, P_EOAF})
      address_frames++;
    if (phy_tx_data == {K_PRIM, PRIM_LEAD, P_BREAK})
      break_due = 1;
  end

  // far side: one OPEN_REJECT on request, and a reply to every BREAK
  always @(negedge rx_clk) begin
    if (reject_due) begin
      phy_rx_data = {K_PRIM, PRIM_LEAD, P_REJ_NO_DESTINATION};
      reject_due = 0;
    end else if (break_due && phy_rst_rx_n) begin
      phy_rx_data = {K_PRIM, PRIM_LEAD, P_BREAK};
      break_due = 0;
    end else begin
      phy_rx_data = {K_PRIM, PRIM_LEAD, P_IDLE};
    end
  end

  // Each frame must get one status, in order, and only once its OPEN has been rejected or its lane reset.
  int  taken[$];
  int  statuses = 0;
  int  current = -1;

  always @(posedge core_clk) begin
    if (txs_valid) begin
      statuses++;
      $display("%0t: status %0d for context %0d", $realtime, txs_data[11:9], txs_data[7:0]);
      if (taken.size() == 0) begin
        errors++;
        $display("ERROR %0t: status %0d for context %0d with no frame outstanding", $realtime, txs_data[11:9],
                 txs_data[7:0]);
      end else begin
        int expected;
        expected = taken.pop_front();
        if (txs_data[7:0] != 8'(expected)) begin
          errors++;
          $display("ERROR %0t: status for context %0d, expected %0d", $realtime, txs_data[7:0], expected);
        end
        if (expected == current && reject_ns == 0.0) begin
          errors++;
          $display("ERROR %0t: frame %0d reported %0d before its OPEN was answered", $realtime, expected,
                   txs_data[11:9]);
        end
        if (txs_data[11:9] != TXS_REJECT_PERMANENT && txs_data[11:9] != TXS_ABORTED) begin
          errors++;
          $display("ERROR %0t: frame %0d reported %0d", $realtime, expected, txs_data[11:9]);
        end
      end
    end
  end

  // one frame, the descriptor and destination first
  task automatic send_frame(input int context_id);
    logic [31:0] words[10];
    words = '{{23'h0, 1'b0, 8'(context_id)}, 32'h5000_0000, 32'h0000_0100, {FT_DATA, 24'h000100}, 32'h0000_0001,
              32'h0, 32'h0, {8'h00, 8'(context_id), 16'h0001}, 32'h0, 32'h1234_5678};
    taken.push_back(context_id);
    foreach (words[i]) begin
      @(negedge core_clk);
      while (!txf_ready)
        @(negedge core_clk);
      txf_valid = 1;
      txf_data = words[i];
      txf_sof = (i == 0);
      txf_eof = (i == 9);
      @(posedge core_clk);
      #0.1;
      txf_valid = 0;
      txf_sof = 0;
      txf_eof = 0;
    end
  endtask

  task automatic wait_ready(input int trial);
    real start;
    start = $realtime;
    while (lst_ready !== 1'b1) begin
      #10;
      if ($realtime - start > 20000.0) begin
        errors++;
        $display("ERROR %0t: trial %0d: lane not ready", $realtime, trial);
        return;
      end
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // power-on reset
    #0.1;
    core_rst_n = 0;
    ring_rst_n = 0;
    phy_rst_tx_n = 0;
    phy_rst_rx_n = 0;
    #250;
    phy_rst_tx_n = 1;
    phy_rst_rx_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;

    // The receive reset falls a little later after the reject in each trial.
    for (int trial = 0; trial < TRIALS; trial++) begin
      int frames_before;
      real delay_ns;
      delay_ns = STEP_NS * trial;
      wait_ready(trial);
      #100;
      frames_before = address_frames;
      current = trial;
      reject_ns = 0.0;
      send_frame(trial);
      wait (address_frames > frames_before);

      // reject, then reset the receive side
      #20;
      @(negedge rx_clk);
      reject_due = 1;
      reject_ns = $realtime;
      #(delay_ns);
      phy_rst_rx_n = 0;
      #300;
      phy_rst_rx_n = 1;
      #2000;
      $display("%0t: trial %0d, receive reset %0.1f ns after the reject, %0d statuses", $realtime, trial,
               delay_ns, statuses);
    end

    // check that nothing is left
    #2000;
    if (taken.size() != 0) begin
      errors++;
      $display("ERROR %0t: %0d frames never reported", $realtime, taken.size());
    end
    $display("%0t: %0d frames, %0d statuses, %0d errors", $realtime, TRIALS, statuses, errors);
    if (errors > 0) begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #400000;
    $display("ERROR %0t: watchdog", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
