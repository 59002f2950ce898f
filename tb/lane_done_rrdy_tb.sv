// Lane RRDY after the far side's DONE

`timescale 1ns/1ps

module lane_done_rrdy_tb;

  import sme_ref_pkg::*;

  localparam real LANE_NS = 1.666;
  localparam int PAYLOAD_DWORDS = 64;
  // An RRDY may leave this long after DONE reached the pins, because DONE
  // first passes the elastic buffer and the crossing into lane_clk.
  localparam int CROSSING_CYCLES = 32;
  localparam int M_EMPTY = 0;
  localparam int M_FULL = 1;
  localparam int M_ANSWERED = 2;
  localparam string MODE_NAMES[3] = '{"receive FIFO empty", "receive FIFO full", "frame answered"};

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
  int  late_rrdys = 0;
  real first_rrdy_after_done_ns = -1.0;

  function automatic void error(string what);
    errors++;
    $display("ERROR %0t: %s", $realtime, what);
  endfunction

  function automatic int total_errors();
    return errors + far.errors + core.errors;
  endfunction

  // No RRDY may leave the lane once the far side's DONE has reached it.
  always @(negedge tx24_clk) begin
    if (far.enabled && far.state == far.S_CONNECTED && far.done_sent && phy_tx_data === prim(P_RRDY)) begin
      automatic real after_ns = $realtime - far.done_sent_ns;
      if (first_rrdy_after_done_ns < 0.0)
        first_rrdy_after_done_ns = after_ns;
      if (after_ns > CROSSING_CYCLES * LANE_NS) begin
        late_rrdys++;
        error($sformatf("RRDY %0.1f ns (%0d lane_clk cycles) after the far side's DONE", after_ns,
                        int'(after_ns / LANE_NS)));
      end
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

  // Fill the lane's receive FIFO in a connection of its own, with the core side taking nothing
  task automatic fill_receive_fifo(input int number, inout int context_id);
    real quiet_since;

    core.take_received = 0;
    far.done_at_open = 0;
    far.credit_at_open = 1;
    far.credit_dwords = 0;
    for (int i = 0; i < 16; i++)
      far.outgoing.push_back(make_xfer_rdy(far.address, {8'h00, 8'(200 + i)}, 16'(i), 0, 1024));
    fork
      core.send_frame(context_id, PAYLOAD_DWORDS);
    join_none
    context_id++;

    // the far side stops once the lane has granted nothing for a microsecond
    quiet_since = $realtime;
    while ($realtime - quiet_since < 1000.0 && far.outgoing.size() > 0) begin
      if (far.lane_rrdy_ns > quiet_since)
        quiet_since = far.lane_rrdy_ns;
      #10;
    end
    if (far.outgoing.size() == 0)
      error($sformatf("trial %0d: the lane took all 16 frames without filling its receive FIFO", number));
    $display("%0t: trial %0d, receive FIFO full after %0d frames from the far side", $realtime, number,
             16 - far.outgoing.size());
    far.outgoing.delete();
    while (far.state != far.S_IDLE)
      #10;
  endtask

  // The far side accepts, grants credit for every frame of the lane and sends DONE once it has nothing
  // to send, while the lane still has frames queued. The lane gets RRDY credit to grant after that DONE
  // in three ways:
  //   M_EMPTY     its receive FIFO is empty, and DONE follows the credit at once
  //   M_FULL      its receive FIFO is full until DONE is in, then the core side empties it
  //   M_ANSWERED  the far side sends a frame inside the lane's first one, and DONE once it is ACKed
  task automatic trial(input int number, input int mode, input int frames, input int credit_dwords,
                       inout int context_id);
    int errors_before = total_errors();
    int first_context;
    int connections_before;
    real deadline;

    wait_ready();
    while (far.state != far.S_IDLE)
      #10;
    if (mode == M_FULL)
      fill_receive_fifo(number, context_id);
    #100;
    first_context = context_id;
    connections_before = far.connections;
    far.credit_at_open = frames;
    far.credit_dwords = credit_dwords;
    far.done_at_open = 1;
    far.frames_wait_for_sof = 1;
    if (mode == M_ANSWERED)
      far.outgoing.push_back(make_xfer_rdy(far.address, {8'h00, 8'(first_context)}, 16'(number), 0, 1024));
    first_rrdy_after_done_ns = -1.0;
    fork
      for (int i = 0; i < frames; i++)
        core.send_frame(first_context + i, PAYLOAD_DWORDS, 256 * i);
    join_none
    context_id += frames;

    // empty the receive FIFO once DONE is in
    if (mode == M_FULL) begin
      while (!(far.state == far.S_CONNECTED && far.done_sent))
        #1;
      #(2 * CROSSING_CYCLES * LANE_NS);
      core.take_received = 1;
    end

    // every frame ACKed and the connection closed
    deadline = $realtime + 20000.0;
    while ((!core.status_of.exists(context_id - 1) || far.state != far.S_IDLE) && $realtime < deadline)
      #10;
    for (int c = first_context; c < context_id; c++) begin
      if (!core.status_of.exists(c))
        error($sformatf("trial %0d: no status for frame %0d", number, c));
      else if (core.status_of[c] != 0)
        error($sformatf("trial %0d: frame %0d reported %s", number, c, core.STATUS_NAME[core.status_of[c]]));
    end
    if (far.state != far.S_IDLE)
      error($sformatf("trial %0d: connection still open", number));
    if (far.connections != connections_before + 1)
      error($sformatf("trial %0d: %0d connections for the frames, expected one", number,
                      far.connections - connections_before));
    if (far.outgoing.size() != 0)
      error($sformatf("trial %0d: the far side's frame never went out", number));
    far.outgoing.delete();
    far.frames_wait_for_sof = 0;
    $display("%0t: trial %0d, %s, %0d frames, credit %0d dwords after OPEN_ACCEPT: %s, %0d errors", $realtime, number,
             MODE_NAMES[mode], frames, credit_dwords,
             first_rrdy_after_done_ns < 0.0 ? "no RRDY after DONE" :
               $sformatf("first RRDY %0.1f ns after DONE", first_rrdy_after_done_ns),
             total_errors() - errors_before);
  endtask

  initial begin
    int number;
    int context_id;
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
    far.enabled = 1;
    far.verbose = $test$plusargs("verbose");
    number = 0;
    context_id = 0;

    // one to three frames, the credit at once or a little later
    for (int mode = 0; mode < 3; mode++) begin
      for (int frames = 1; frames <= 3; frames++) begin
        for (int delay = 0; delay <= 8; delay += 8) begin
          trial(number, mode, frames, delay, context_id);
          number++;
        end
      end
    end

    $display("%0t: %0d trials, %0d RRDYs after DONE, %0d errors", $realtime, number, late_rrdys, total_errors());
    $display("CASE rrdy_after_done: %s, %0d errors", total_errors() > 0 ? "FAIL" : "PASS", total_errors());
    if (total_errors() > 0) begin
      $display("BENCH FAIL");
      $error("%0d errors", total_errors());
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
