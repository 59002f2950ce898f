// Lane settings across a ring reset under traffic

`timescale 1ns/1ps

module lane_ring_reset_tb;

  import sme_ref_pkg::*;

  localparam real LANE_NS = 1.666;
  localparam int PAYLOAD_DWORDS = 64;
  localparam int TRIALS = 6;
  localparam int REJECT_OFFSETS[9] = '{-12, -9, -6, -3, 0, 3, 6, 9, 12};
  localparam logic [15:0] RETRY_LIMIT_SET = 16'd12;
  localparam logic [15:0] TIMEOUT_SET = 16'd2048;
  localparam logic [15:0] RETRY_LIMIT_RESET = 16'd16;
  localparam logic [15:0] TIMEOUT_RESET = 16'd1024;
  // lane 0 is ring node 1
  localparam logic [3:0] NODE = 4'd1;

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
  logic [47:0] ring_in = 48'h0;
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
    .ring_in      (ring_in),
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
  bit  link_cause = 0;
  int  failed_statuses = 0;

  function automatic void error(string what);
    errors++;
    $display("ERROR %0t: %s", $realtime, what);
  endfunction

  function automatic int total_errors();
    return errors + far.errors + core.errors;
  endfunction

  // ACK_TIMEOUT and RETRIES_EXHAUSTED need a cause on the link
  always @(posedge core_clk) begin
    if (txs_valid && (txs_data[11:9] == 3'd2 || txs_data[11:9] == 3'd4) && !link_cause) begin
      failed_statuses++;
      error($sformatf("frame %0d reported %s with no cause on the link", txs_data[7:0],
                      core.STATUS_NAME[txs_data[11:9]]));
    end
  end

  task automatic wait_ready();
    real start = $realtime;
    while (lst_ready !== 1'b1 || far.state != far.S_IDLE) begin
      #10;
      if ($realtime - start > 20000.0) begin
        error("lane not ready");
        return;
      end
    end
  endtask

  task automatic wait_status(input int context_id, input real limit_ns);
    real deadline = $realtime + limit_ns;
    while (!core.status_of.exists(context_id) && $realtime < deadline)
      #10;
    if (!core.status_of.exists(context_id))
      error($sformatf("no status for frame %0d", context_id));
  endtask

  function automatic string status_name(int context_id);
    return core.status_of.exists(context_id) ? core.STATUS_NAME[core.status_of[context_id]] : "nothing";
  endfunction

  // one lane register access through the ring
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    logic [47:0] word = {1'b1, write, 1'b0, 1'b0, NODE, address, data};
    @(negedge ring_clk);
    ring_in = word;
    @(negedge ring_clk);
    ring_in = '0;
    for (int cycle = 0; cycle < 32; cycle++) begin
      if (ring_out[47] === 1'b1 && ring_out[45] && ring_out[46] == write && ring_out[43:32] == word[43:32]) begin
        if (ring_out[44])
          error($sformatf("ring: error flag on register %02h", address));
        read_data = ring_out[31:0];
        return;
      end
      @(negedge ring_clk);
    end
    error($sformatf("ring: no response for register %02h", address));
    read_data = 'x;
  endtask

  task automatic write_settings(input logic [15:0] retry_limit, input logic [15:0] timeout);
    logic [31:0] value;
    ring_access(1, 8'h01, 32'(retry_limit), value);
    ring_access(1, 8'h02, 32'(timeout), value);
    ring_access(0, 8'h01, 32'h0, value);
    if (value != 32'(retry_limit))
      error($sformatf("register 0x01 reads %0d after a write of %0d", value, retry_limit));
    ring_access(0, 8'h02, 32'h0, value);
    if (value != 32'(timeout))
      error($sformatf("register 0x02 reads %0d after a write of %0d", value, timeout));
  endtask

  // Assert the ring reset now, at a ring_clk edge, and hold it for 250 ns
  task automatic skewed_ring_reset(output real loaded_ns);
    real deadline = $realtime + 200.0;
    ring_rst_n = 0;
    while (dut.u_registers.ack_timeout != TIMEOUT_RESET && $realtime < deadline)
      @(dut.u_registers.ack_timeout or posedge ring_clk);
    loaded_ns = $realtime;
    if (dut.u_registers.ack_timeout != TIMEOUT_RESET || dut.u_registers.retry_limit != RETRY_LIMIT_RESET) begin
      error("settings not back to their reset values after the ring reset");
    end else begin
      // Zero-delay simulation loads every bit of a setting on this one ring_clk edge. In silicon the bits
      // reach the lane_clk flops anywhere within the crossing's 900 ps, so the next lane_clk edge can see
      // the bits that fell but not those that rose. Force that value for one lane_clk edge.
      force dut.u_registers.ack_timeout = TIMEOUT_SET & TIMEOUT_RESET;
      force dut.u_registers.retry_limit = RETRY_LIMIT_SET & RETRY_LIMIT_RESET;
      @(posedge dut.lane_clk);
      #0.1;

      // A released register keeps the forced value until it is next written, so force the reset values first.
      force dut.u_registers.ack_timeout = TIMEOUT_RESET;
      force dut.u_registers.retry_limit = RETRY_LIMIT_RESET;
      @(negedge ring_clk);
      release dut.u_registers.ack_timeout;
      release dut.u_registers.retry_limit;
    end
    while ($realtime - loaded_ns < 250.0)
      @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (10)
      @(negedge ring_clk);
  endtask

  // One frame against a number of OPEN_REJECT (RETRY) answers
  task automatic retry_check(input int rejects, input int expected, inout int context_id);
    wait_ready();
    far.rejects = rejects;
    link_cause = 1;
    core.send_frame(context_id, PAYLOAD_DWORDS);
    wait_status(context_id, 20000.0);
    if (core.status_of.exists(context_id) && core.status_of[context_id] != expected)
      error($sformatf("frame %0d reported %s after %0d rejections, expected %s", context_id,
                      status_name(context_id), rejects, core.STATUS_NAME[expected]));
    $display("%0t: %0d rejections, frame %0d reported %s", $realtime, rejects, context_id, status_name(context_id));
    far.rejects = 0;
    context_id++;
    #500;
    link_cause = 0;
  endtask

  // One frame whose ACK never comes, against the connection timeout in use
  task automatic timeout_check(input logic [15:0] timeout, inout int context_id);
    real shortest_ns = (timeout - 1) * 16 * LANE_NS;
    real longest_ns = timeout * 16 * LANE_NS + 1000.0;
    int frames_before = far.lane_frames;
    real sof_ns;
    real status_ns;
    wait_ready();
    far.ack_delay_ns = 2.0 * longest_ns;
    link_cause = 1;
    core.send_frame(context_id, PAYLOAD_DWORDS);
    while (far.lane_frames == frames_before)
      #1;
    sof_ns = far.lane_sof_ns;
    wait_status(context_id, longest_ns + 1000.0);
    status_ns = core.status_ns;
    if (core.status_of.exists(context_id) && core.status_of[context_id] != 2)
      error($sformatf("frame %0d reported %s, expected ACK_TIMEOUT", context_id, status_name(context_id)));
    else if (status_ns - sof_ns < shortest_ns || status_ns - sof_ns > longest_ns)
      error($sformatf("ACK_TIMEOUT %0.1f ns after SOF, expected %0.1f to %0.1f ns", status_ns - sof_ns, shortest_ns,
                      longest_ns));
    $display("%0t: no ACK, frame %0d reported %s %0.1f ns after its SOF", $realtime, context_id,
             status_name(context_id), status_ns - sof_ns);
    far.ack_delay_ns = 20.0;
    context_id++;
    #500;
    link_cause = 0;
  endtask

  // Ring reset while frames wait for their ACK
  task automatic ack_trial(input int number, inout int context_id);
    int errors_before = total_errors();
    int breaks_before = far.lane_breaks;
    int first_context = context_id;
    int frames = 4;
    real deadline;
    real loaded_ns;

    write_settings(RETRY_LIMIT_SET, TIMEOUT_SET);
    wait_ready();
    far.ack_delay_ns = 600.0 + 150.0 * number;
    far.rejects = number % 3;
    fork
      for (int i = 0; i < frames; i++)
        core.send_frame(first_context + i, PAYLOAD_DWORDS, 256 * i);
    join_none
    context_id += frames;

    deadline = $realtime + 10000.0;
    while (far.answers.size() == 0 && $realtime < deadline)
      #1;
    #(50.0 * number);
    @(negedge ring_clk);
    if (far.answers.size() == 0)
      error($sformatf("trial %0d: no frame waits for its ACK at the ring reset", number));
    skewed_ring_reset(loaded_ns);

    // every frame ACKed
    wait_status(context_id - 1, 30000.0);
    for (int c = first_context; c < context_id; c++)
      if (core.status_of.exists(c) && core.status_of[c] != 0 && core.status_of[c] != 2 && core.status_of[c] != 4)
        error($sformatf("trial %0d: frame %0d reported %s", number, c, status_name(c)));
    if (far.lane_breaks != breaks_before)
      error($sformatf("trial %0d: %0d BREAKs from the lane with no cause on the link", number,
                      far.lane_breaks - breaks_before));
    far.rejects = 0;
    $display("%0t: ACK trial %0d, ring reset at %0.1f ns with an ACK due %0.0f ns after EOF: %0d errors", $realtime,
             number, loaded_ns, far.ack_delay_ns, total_errors() - errors_before);
  endtask

  // Ring reset while the lane waits for the answer to its OPEN, which is an OPEN_REJECT (RETRY) at a
  // given distance from the reset
  task automatic reject_trial(input int number, input int offset_cycles, inout int context_id);
    int errors_before = total_errors();
    int breaks_before = far.lane_breaks;
    real loaded_ns;

    write_settings(RETRY_LIMIT_SET, TIMEOUT_SET);
    wait_ready();
    far.ack_delay_ns = 20.0;
    far.rejects = 1;
    far.hold_answer = 1;
    fork
      core.send_frame(context_id, PAYLOAD_DWORDS);
    join_none

    while (far.state != far.S_ANSWER)
      #1;
    @(negedge ring_clk);
    fork
      begin
        #(100.0 + offset_cycles * LANE_NS);
        far.hold_answer = 0;
      end
      begin
        #100.0;
        skewed_ring_reset(loaded_ns);
      end
    join

    wait_status(context_id, 20000.0);
    if (core.status_of.exists(context_id) && core.status_of[context_id] != 0 && core.status_of[context_id] != 4)
      error($sformatf("reject trial %0d: frame %0d reported %s after one rejection", number, context_id,
                      status_name(context_id)));
    if (far.lane_breaks != breaks_before)
      error($sformatf("reject trial %0d: %0d BREAKs from the lane with no cause on the link", number,
                      far.lane_breaks - breaks_before));
    $display("%0t: reject trial %0d, OPEN_REJECT %0d lane_clk cycles from the ring reset: %s, %0d errors", $realtime,
             number, offset_cycles, status_name(context_id), total_errors() - errors_before);
    context_id++;
  endtask

  function automatic void verdict(string kind, string name, int errors_before, inout int failed);
    int count = total_errors() - errors_before;
    if (count > 0)
      failed++;
    $display("%s %s: %s, %0d errors", kind, name, count > 0 ? "FAIL" : "PASS", count);
  endfunction

  initial begin
    int context_id;
    int errors_before;
    int failed;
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
    repeat (10)
      @(negedge ring_clk);
    far.enabled = 1;
    far.verbose = $test$plusargs("verbose");
    context_id = 0;
    failed = 0;

    // written settings in use: the lane gives up at the twelfth rejection
    errors_before = total_errors();
    write_settings(RETRY_LIMIT_SET, TIMEOUT_SET);
    retry_check(11, 0, context_id);
    retry_check(12, 4, context_id);
    verdict("CHECK", "written_settings", errors_before, failed);

    // ring resets under traffic
    errors_before = total_errors();
    for (int number = 0; number < TRIALS; number++)
      ack_trial(number, context_id);
    verdict("CASE", "ack_timeout_skew", errors_before, failed);

    errors_before = total_errors();
    foreach (REJECT_OFFSETS[i])
      reject_trial(i, REJECT_OFFSETS[i], context_id);
    verdict("CASE", "retry_limit_skew", errors_before, failed);

    // reset values in use: the lane gives up only at the sixteenth rejection, and times out after 1024 units
    errors_before = total_errors();
    retry_check(14, 0, context_id);
    timeout_check(TIMEOUT_RESET, context_id);
    verdict("CHECK", "reset_values", errors_before, failed);

    $display("%0t: %0d frames, %0d failed with no cause on the link, %0d errors", $realtime, context_id,
             failed_statuses, total_errors());
    if (failed > 0) begin
      $display("BENCH FAIL");
      $error("%0d cases or checks failed", failed);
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
