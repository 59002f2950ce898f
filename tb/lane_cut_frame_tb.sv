// Lane frame cut by a receive reset or a link drop

`timescale 1ns/1ps

module lane_cut_frame_tb;

  import sme_ref_pkg::*;

  localparam real LANE_NS = 1.666;
  localparam int PAYLOAD_DWORDS = 256;
  localparam int RESET_OFFSETS[6] = '{40, 70, 100, 130, 170, 220};
  localparam real RESET_NS = 300.0;
  localparam string CASE_NAMES[3] = '{"receive_reset", "receive_reset_no_answer", "link_drop"};
  // A cut frame must end well within the time of a whole frame.
  localparam real END_LIMIT_NS = 1000.0;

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
  logic        phy_link_up = 1;
  logic [35:0] phy_rx_data;
  logic [35:0] phy_tx_data;
  logic        txf_valid;
  logic        txf_ready;
  logic [31:0] txf_data;
  logic        txf_sof;
  logic        txf_eof;
  logic        txs_valid;
  logic [11:0] txs_data;
  logic        rxf_valid;
  logic        rxf_ready;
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
    .phy_link_up  (phy_link_up),
    .txf_valid    (txf_valid),
    .txf_ready    (txf_ready),
    .txf_data     (txf_data),
    .txf_sof      (txf_sof),
    .txf_eof      (txf_eof),
    .txs_valid    (txs_valid),
    .txs_data     (txs_data),
    .rxf_valid    (rxf_valid),
    .rxf_ready    (rxf_ready),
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

  lane_far_side far (
    .lane_clk (tx24_clk),
    .rx_clk   (rx_clk),
    .link_up  (phy_link_up),
    .tx_data  (phy_tx_data),
    .rx_data  (phy_rx_data)
  );

  lane_core_side core (
    .core_clk  (core_clk),
    .txf_ready (txf_ready),
    .txf_valid (txf_valid),
    .txf_data  (txf_data),
    .txf_sof   (txf_sof),
    .txf_eof   (txf_eof),
    .txs_valid (txs_valid),
    .txs_data  (txs_data),
    .rxf_ready (rxf_ready)
  );

  int  errors = 0;
  bit  powered_up = 0;
  bit  frame_open = 0;
  int  lane_sofs = 0;
  real lane_sof_ns = 0.0;
  bit  answers_barred = 0;
  bit  cut_pending = 0;
  real cut_ns = 0.0;
  real cut_end_ns = 0.0;

  function automatic void error(string what);
    errors++;
    $display("ERROR %0t: %s", $realtime, what);
  endfunction

  function automatic int total_errors();
    return errors + far.errors + core.errors;
  endfunction

  // Watch every dword the lane sends, whatever the state of the link.
  always @(negedge tx24_clk) begin
    automatic dword_t dw = phy_tx_data;
    if (powered_up && !(is_prim(dw) && dw[23:0] == P_ALIGN)) begin
      if (frame_open && !is_data(dw)) begin
        frame_open = 0;
        if (dw === prim(P_EOF)) begin
          if (cut_pending) begin
            cut_pending = 0;
            cut_end_ns = $realtime;
          end
        end else begin
          error($sformatf("%s inside the lane's frame, %0.1f ns after its SOF", far.name(dw), $realtime - lane_sof_ns));
        end
      end else if (dw === prim(P_SOF)) begin
        frame_open = 1;
        lane_sofs++;
        lane_sof_ns = $realtime;
      end
      if (answers_barred && (dw === prim(P_ACK) || dw === prim(P_NAK)))
        error($sformatf("%s sent, with no frame to answer but the one that the reset dropped", far.name(dw)));
    end
  end

  task automatic wait_ready();
    real start = $realtime;
    while (lst_ready !== 1'b1) begin
      #10;
      if ($realtime - start > 20000.0) begin
        error("lane not ready");
        return;
      end
    end
  endtask

  // Cut the lane's DATA frame, with or without a frame of the far side waiting for its ACK
  task automatic trial(input string kind, input bit link_drop, input bit answer_due, input int number,
                       input int offset_dwords);
    int sofs_before = lane_sofs;
    int errors_before = total_errors();
    real deadline;
    bit setup_missed = 0;

    wait_ready();
    #100;
    far.outgoing.delete();
    if (answer_due)
      far.outgoing.push_back(make_xfer_rdy(far.address, {8'h00, 8'(number)}, 16'(number), 0, 1024));
    fork
      core.send_frame(number, PAYLOAD_DWORDS);
    join_none

    // wait for the lane's SOF and the far side's whole frame after it
    deadline = $realtime + 5000.0;
    while (lane_sofs == sofs_before && $realtime < deadline)
      @(negedge tx24_clk);
    while (answer_due && far.far_eof_ns < lane_sof_ns && $realtime < deadline)
      @(negedge tx24_clk);
    if (lane_sofs == sofs_before) begin
      error($sformatf("%s trial %0d: the lane sent no frame", kind, number));
      setup_missed = 1;
    end else if (answer_due && far.far_eof_ns < lane_sof_ns) begin
      error($sformatf("%s trial %0d: the far side's frame did not go out inside the lane's frame", kind, number));
      setup_missed = 1;
    end
    answers_barred = 1;

    // reset in the middle of the lane's frame
    while ($realtime < lane_sof_ns + offset_dwords * LANE_NS)
      #0.1;
    if (!frame_open && !setup_missed)
      error($sformatf("%s trial %0d: the lane's frame ended before the reset", kind, number));
    cut_pending = 1;
    cut_ns = $realtime;
    if (link_drop)
      phy_link_up = 0;
    else
      phy_rst_rx_n = 0;
    #(RESET_NS);
    phy_link_up = 1;
    phy_rst_rx_n = 1;

    // one status, ABORTED, and the lane ready again
    deadline = $realtime + 10000.0;
    while (!core.status_of.exists(number) && $realtime < deadline)
      #10;
    if (!core.status_of.exists(number))
      error($sformatf("%s trial %0d: no status for the cut frame", kind, number));
    else if (core.status_of[number] != 5)
      error($sformatf("%s trial %0d: cut frame reported %s, not ABORTED", kind, number,
                      core.STATUS_NAME[core.status_of[number]]));
    wait_ready();
    #500;

    if (cut_pending)
      error($sformatf("%s trial %0d: the cut frame got no EOF", kind, number));
    else if (cut_end_ns - cut_ns > END_LIMIT_NS)
      error($sformatf("%s trial %0d: EOF %0.1f ns after the cut", kind, number, cut_end_ns - cut_ns));
    $display("%0t: %s trial %0d, %0d dwords after SOF: %s, %0d errors", $realtime, kind, number, offset_dwords,
             cut_pending ? "no EOF" : $sformatf("EOF %0.1f ns after the cut", cut_end_ns - cut_ns),
             total_errors() - errors_before);
    answers_barred = 0;
    cut_pending = 0;
  endtask

  initial begin
    int number;
    int case_errors;
    int failed_cases;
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
    #50;
    powered_up = 1;
    far.enabled = 1;
    far.verbose = $test$plusargs("verbose");
    core.take_received = 0;
    number = 0;
    failed_cases = 0;

    // each case at several points of the frame
    for (int kind = 0; kind < 3; kind++) begin
      automatic string name = CASE_NAMES[kind];
      automatic int errors_before = total_errors();
      foreach (RESET_OFFSETS[i]) begin
        trial(name, kind == 2, kind != 1, number, RESET_OFFSETS[i]);
        number++;
      end
      case_errors = total_errors() - errors_before;
      if (case_errors > 0)
        failed_cases++;
      $display("CASE %s: %s, %0d errors", name, case_errors > 0 ? "FAIL" : "PASS", case_errors);
    end

    $display("%0t: %0d trials, %0d errors", $realtime, number, total_errors());
    if (failed_cases > 0) begin
      $display("BENCH FAIL");
      $error("%0d cases failed", failed_cases);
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
