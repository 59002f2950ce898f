// Sataran-SME top-level testbench

module sme_tb;

  import sme_ref_pkg::*;
  import sme_tb_pkg::*;

  // clocks
  logic core_clk = 0;
  logic tx24_clk = 0;
  logic tx12_clk = 0;
  logic ring_clk = 0;
  real  core_period_ns = 0.952;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0) core_clk = 1;
      #(core_period_ns / 2.0) core_clk = 0;
    end
  end

  initial begin
    #0.2;
    forever begin
      #0.833 tx24_clk = 1;
      #0.833 tx24_clk = 0;
    end
  end

  initial begin
    #0.4;
    forever begin
      #1.666 tx12_clk = 1;
      #1.667 tx12_clk = 0;
    end
  end

  initial begin
    #2.5;
    forever begin
      #5.0 ring_clk = 1;
      #5.0 ring_clk = 0;
    end
  end

  // ports
  logic          rst_core_n = 1;
  logic          rst_ring_n = 1;
  logic          cmd_valid = 0;
  logic          cmd_ready;
  logic [127:0]  cmd_data = '0;
  logic          cpl_valid;
  logic          cpl_ready = 0;
  logic [63:0]   cpl_data;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [3:0]    axi_arid;
  logic [47:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [3:0]    axi_rid;
  logic [255:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;
  logic [47:0]   ring_in = '0;
  logic [47:0]   ring_out;
  logic [575:0]  pt_in = '0;
  logic [575:0]  pt_out;
  logic          test_mode = 0;
  logic          scan_en = 0;
  logic [71:0]   scan_in = '0;
  logic [71:0]   scan_out;
  logic          phy_rx_clk[8];
  logic [35:0]   phy_rx_data[8];
  logic [35:0]   phy_tx_data[8];
  logic          phy_rate_24g[8];
  logic          phy_link_up[8];
  logic          phy_rst_tx_n[8];
  logic          phy_rst_rx_n[8];

  initial
    for (int n = 0; n < 8; n++) begin
      phy_rate_24g[n] = 1;
      phy_link_up[n] = 1;
      phy_rst_tx_n[n] = 1;
      phy_rst_rx_n[n] = 1;
    end

  sataran_sme dut (
    .core_clk        (core_clk),
    .tx24_clk        (tx24_clk),
    .tx12_clk        (tx12_clk),
    .ring_clk        (ring_clk),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .pt_in           (pt_in),
    .pt_out          (pt_out),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .phy0_rx_clk   (phy_rx_clk[0]),
    .phy0_rx_data  (phy_rx_data[0]),
    .phy0_tx_data  (phy_tx_data[0]),
    .phy0_rate_24g (phy_rate_24g[0]),
    .phy0_link_up  (phy_link_up[0]),
    .phy0_rst_tx_n (phy_rst_tx_n[0]),
    .phy0_rst_rx_n (phy_rst_rx_n[0]),
    .phy1_rx_clk   (phy_rx_clk[1]),
    .phy1_rx_data  (phy_rx_data[1]),
    .phy1_tx_data  (phy_tx_data[1]),
    .phy1_rate_24g (phy_rate_24g[1]),
    .phy1_link_up  (phy_link_up[1]),
    .phy1_rst_tx_n (phy_rst_tx_n[1]),
    .phy1_rst_rx_n (phy_rst_rx_n[1]),
    .phy2_rx_clk   (phy_rx_clk[2]),
    .phy2_rx_data  (phy_rx_data[2]),
    .phy2_tx_data  (phy_tx_data[2]),
    .phy2_rate_24g (phy_rate_24g[2]),
    .phy2_link_up  (phy_link_up[2]),
    .phy2_rst_tx_n (phy_rst_tx_n[2]),
    .phy2_rst_rx_n (phy_rst_rx_n[2]),
    .phy3_rx_clk   (phy_rx_clk[3]),
    .phy3_rx_data  (phy_rx_data[3]),
    .phy3_tx_data  (phy_tx_data[3]),
    .phy3_rate_24g (phy_rate_24g[3]),
    .phy3_link_up  (phy_link_up[3]),
    .phy3_rst_tx_n (phy_rst_tx_n[3]),
    .phy3_rst_rx_n (phy_rst_rx_n[3]),
    .phy4_rx_clk   (phy_rx_clk[4]),
    .phy4_rx_data  (phy_rx_data[4]),
    .phy4_tx_data  (phy_tx_data[4]),
    .phy4_rate_24g (phy_rate_24g[4]),
    .phy4_link_up  (phy_link_up[4]),
    .phy4_rst_tx_n (phy_rst_tx_n[4]),
    .phy4_rst_rx_n (phy_rst_rx_n[4]),
    .phy5_rx_clk   (phy_rx_clk[5]),
    .phy5_rx_data  (phy_rx_data[5]),
    .phy5_tx_data  (phy_tx_data[5]),
    .phy5_rate_24g (phy_rate_24g[5]),
    .phy5_link_up  (phy_link_up[5]),
    .phy5_rst_tx_n (phy_rst_tx_n[5]),
    .phy5_rst_rx_n (phy_rst_rx_n[5]),
    .phy6_rx_clk   (phy_rx_clk[6]),
    .phy6_rx_data  (phy_rx_data[6]),
    .phy6_tx_data  (phy_tx_data[6]),
    .phy6_rate_24g (phy_rate_24g[6]),
    .phy6_link_up  (phy_link_up[6]),
    .phy6_rst_tx_n (phy_rst_tx_n[6]),
    .phy6_rst_rx_n (phy_rst_rx_n[6]),
    .phy7_rx_clk   (phy_rx_clk[7]),
    .phy7_rx_data  (phy_rx_data[7]),
    .phy7_tx_data  (phy_tx_data[7]),
    .phy7_rate_24g (phy_rate_24g[7]),
    .phy7_link_up  (phy_link_up[7]),
    .phy7_rst_tx_n (phy_rst_tx_n[7]),
    .phy7_rst_rx_n (phy_rst_rx_n[7])
  );

  sme_tb_axi u_axi (
    .core_clk   (core_clk),
    .rst_core_n (rst_core_n),
    .rst_ring_n (rst_ring_n),
    .arvalid    (axi_arvalid),
    .arready    (axi_arready),
    .arid       (axi_arid),
    .araddr     (axi_araddr),
    .arlen      (axi_arlen),
    .rvalid     (axi_rvalid),
    .rready     (axi_rready),
    .rid        (axi_rid),
    .rdata      (axi_rdata),
    .rresp      (axi_rresp),
    .rlast      (axi_rlast)
  );

  for (genvar n = 0; n < 8; n++) begin : g_phy
    sme_tb_phy u_phy (
      .lane     (n),
      .tx24_clk (tx24_clk),
      .tx12_clk (tx12_clk),
      .rate_24g (phy_rate_24g[n]),
      .rst_tx_n (phy_rst_tx_n[n]),
      .rst_rx_n (phy_rst_rx_n[n]),
      .link_up  (phy_link_up[n]),
      .rx_clk   (phy_rx_clk[n]),
      .rx_data  (phy_rx_data[n]),
      .tx_data  (phy_tx_data[n])
    );
  end

  // firmware state
  // Every variable has a start value, because gate-level runs begin from random ones.
  string     test_name = "workload";
  int        seed = 1;
  bench_cmd  issue_q[$];
  bench_cmd  release_q[$];
  bench_cmd  offered = null;
  bit        cmd_taken = 0;
  bit        cpl_taken = 0;
  bit        cpl_seen = 0;
  logic [63:0] cpl_held = '0;
  longint    cpl_first_cycle = 0;
  int        cmd_gap = 0;
  int        completions = 0;
  int        lane_reset_completions = 0;
  bit        hold_for_release = 0;
  int        next_context = -1;
  int        single_releases[3] = '{255, 170, 85};
  bit        release_pending = 0;
  bit        releasing = 0;
  longint    last_progress_cycle = 0;
  logic [575:0] pt_history[$];
  longint    core_reset_cycles = 0;
  logic      reset_at_edge;
  real       receive_release_ns = 0.0;

  // Check one completion against the write it names
  function automatic void complete(logic [63:0] data, longint first_cycle);
    completion c = new();
    bench_cmd bc;
    string why;
    longint ticks;
    c.unpack(data);
    if (!env.by_tag.exists(int'(c.fw_tag))) begin
      env.error($sformatf("completion with unknown firmware tag %04h", c.fw_tag));
      return;
    end
    bc = env.by_tag[int'(c.fw_tag)];
    if (bc.lost)
      env.error($sformatf("completion for write %0d, which the core reset lost", bc.id));
    if (!bc.taken || bc.completed) begin
      env.error($sformatf("completion for write %0d that is not outstanding", bc.id));
      return;
    end
    bc.completed = 1;
    bc.completed_cycle = first_cycle;
    bc.result = c;
    completions++;
    last_progress_cycle = env.core_cycle;
    why = bc.mismatch(c);
    if (why != "")
      env.error($sformatf("write %0d completion %016h: %s", bc.id, data, why));
    if (bc.context_id >= 0 && bc.context_id != int'(c.context_id))
      env.error($sformatf("write %0d: completion names context %0d, the targets saw %0d", bc.id,
                          c.context_id, bc.context_id));
    bc.context_id = int'(c.context_id);
    if (bc.expected_context >= 0 && bc.expected_context != int'(c.context_id))
      env.error($sformatf("write %0d: completion names context %0d, but only context %0d was free", bc.id,
                          c.context_id, bc.expected_context));
    ticks = (first_cycle - bc.taken_cycle) / 1024;
    if (c.elapsed != 12'hFFF && (longint'(c.elapsed) > ticks + 1 || longint'(c.elapsed) + 1 < ticks))
      env.error($sformatf("write %0d: elapsed %0d ticks, measured %0d", bc.id, c.elapsed, ticks));
    if (c.leg_status[0] == ST_LANE_RESET || c.leg_status[1] == ST_LANE_RESET)
      lane_reset_completions++;
    check_timeout_window(bc, c, first_cycle);
    env.note_check("completion");
    if (bc.quarantines())
      release_q.push_back(bc);
    if (completions % 50 == 0)
      $display("%0t: %0d completions", $realtime, completions);
  endfunction

  // A timed-out leg ends between its register's ticks and two ticks more after its start
  function automatic void check_timeout_window(bench_cmd bc, completion c, longint first_cycle);
    longint latest = -1;
    bit bounded = 1;
    if (bc.timeout_epoch != env.timeout_epoch)
      return;
    for (int leg = 0; leg < 2; leg++) begin
      int s = c.leg_status[leg];
      longint ticks;
      longint start;
      if (s == ST_XFER_RDY_TIMEOUT || s == ST_RESPONSE_TIMEOUT) begin
        ticks = s == ST_XFER_RDY_TIMEOUT ? env.xfer_ticks : env.response_ticks;
        if (ticks == 0) begin
          env.error($sformatf("write %0d: leg %s timed out with its timeout off", bc.id, leg ? "B" : "A"));
          continue;
        end
        if (first_cycle - bc.taken_cycle < ticks * 1024)
          env.error($sformatf("write %0d: leg %s status %0d after %0d cycles, under %0d ticks", bc.id,
                              leg ? "B" : "A", s, first_cycle - bc.taken_cycle, ticks));
        else
          env.note_check("timeout no earlier than its ticks");

        // an XFER_RDY timeout counts from the ACK of the leg's COMMAND frame
        if (s == ST_XFER_RDY_TIMEOUT && bc.command_ack_cycle[leg] >= 0) begin
          if (first_cycle - bc.command_ack_cycle[leg] < ticks * 1024)
            env.error($sformatf("write %0d: leg %s XFER_RDY timeout %0d cycles after its COMMAND's ACK, under %0d ticks",
                                bc.id, leg ? "B" : "A", first_cycle - bc.command_ack_cycle[leg], ticks));
          else
            env.note_check($sformatf("leg %s XFER_RDY timeout no earlier than its ticks after the COMMAND's ACK",
                                     leg ? "B" : "A"));
        end
        // a first XFER_RDY timeout starts at the ACK, which can come well after the target took the COMMAND
        start = bc.leg_start_cycle[leg];
        if (s == ST_XFER_RDY_TIMEOUT && bc.command_ack_cycle[leg] > start)
          start = bc.command_ack_cycle[leg];
        if (bc.leg_start_cycle[leg] < 0)
          bounded = 0;
        else if (start + (ticks + 2) * 1024 > latest)
          latest = start + (ticks + 2) * 1024;
      end else if (s <= ST_CHECK_CONDITION && bc.response_acked_cycle[leg] >= 0) begin
        if (bc.response_acked_cycle[leg] > latest)
          latest = bc.response_acked_cycle[leg];
      end else
        bounded = 0;
    end
    if (!bounded || latest < 0 || (c.leg_status[0] != ST_XFER_RDY_TIMEOUT && c.leg_status[0] != ST_RESPONSE_TIMEOUT &&
                                   c.leg_status[1] != ST_XFER_RDY_TIMEOUT && c.leg_status[1] != ST_RESPONSE_TIMEOUT))
      return;

    // allow one more tick for the completion to be built behind other row accesses
    if (first_cycle > latest + 1024)
      env.error($sformatf("write %0d: completion %0d cycles after the latest timeout deadline", bc.id,
                          first_cycle - latest));
    else
      env.note_check("timeout no later than two ticks after its ticks");
  endfunction

  // core_clk side of the firmware: commands, completions and the pass-through
  initial begin
    while (env == null)
      #1;
    forever begin
      @(posedge core_clk);
      env.core_cycle++;
      reset_at_edge = !rst_core_n;
      #(env.drive_ns);

      // count the edges since the core reset pin fell, since a reset takes hold at the third
      // The pin is read at the edge itself, because a pin that falls between the edge and
      // the drive time has not yet been seen by that edge.
      if (reset_at_edge)
        core_reset_cycles++;
      else
        core_reset_cycles = 0;

      if (cmd_taken) begin
        offered.taken = 1;
        offered.expected_context = next_context;
        offered.timeout_epoch = env.timeout_epoch;
        next_context = -1;
        offered.taken_cycle = env.core_cycle;
        last_progress_cycle = env.core_cycle;
        cmd_valid = 0;
        cmd_taken = 0;
        cmd_gap = env.rand_gen.range(0, env.cmd_gap_max);
      end
      if (!cmd_valid && issue_q.size() > 0 && env.outstanding() < env.max_outstanding) begin
        if (cmd_gap > 0)
          cmd_gap--;
        else begin
          offered = issue_q.pop_front();
          cmd_valid = 1;
          cmd_data = offered.pack();
        end
      end

      if (cpl_taken) begin
        complete(cpl_held, cpl_first_cycle);
        cpl_taken = 0;
        cpl_seen = 0;
      end
      cpl_ready = env.rand_gen.chance(env.cpl_ready_percent);

      pt_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
               $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      pt_history.push_back(pt_in);

      #(env.sample_ns - env.drive_ns);

      // pass-through, three stages and no reset
      if (pt_history.size() > 4) begin
        void'(pt_history.pop_front());
        if (pt_out !== pt_history[0])
          env.error("pt_out is not pt_in of three cycles before");
        else
          env.note_check("pass-through");
      end

      if (core_reset_cycles > 2 && (cmd_ready === 1'b1 || cpl_valid === 1'b1))
        env.error($sformatf("cmd_ready or cpl_valid high during the core reset (%b %b, cycle %0d)", cmd_ready, cpl_valid, core_reset_cycles));

      if (cmd_valid && cmd_ready === 1'b1 && rst_core_n) begin
        if (hold_for_release && !release_pending)
          env.error("a command was taken after the core reset before any context was released");
        cmd_taken = 1;
      end

      if (cpl_valid === 1'b1 && rst_core_n && core_reset_cycles == 0) begin
        if (!cpl_seen) begin
          cpl_seen = 1;
          cpl_held = cpl_data;
          cpl_first_cycle = env.core_cycle;
        end else if (cpl_data !== cpl_held)
          env.error("cpl_data changed while waiting for cpl_ready");
        cpl_taken = cpl_ready;
      end else if (cpl_seen && rst_core_n) begin
        env.error("cpl_valid fell before cpl_ready took the completion");
        cpl_seen = 0;
      end else
        cpl_seen = 0;
    end
  end

  // register ring

  class ring_request;
    logic [47:0] word = '0;
    logic [31:0] data = '0;
    bit          answered = 0;
    bit          done = 0;
    bit          posted = 0;
    int          age = 0;
  endclass

  ring_request ring_queue[$];
  ring_request ring_sent[$];
  bit          ring_hold = 0;
  int          ring_reset_cycles = 0;
  bit          ring_reset_held = 0;
  ring_request power_on_reads[$];

  // Send one queued request a cycle
  initial begin
    forever begin
      @(posedge ring_clk);
      #1;
      ring_in = '0;
      if (!ring_hold && ring_queue.size() > 0) begin
        ring_in = ring_queue[0].word;
        ring_sent.push_back(ring_queue.pop_front());
      end
    end
  end

  // Match answers in the order sent; a request passed over by a later answer was lost
  initial begin
    forever begin
      logic [47:0] word;
      int match;
      @(negedge ring_clk);
      foreach (ring_sent[i])
        ring_sent[i].age++;

      // ring_out is undefined until the ring reset has held for three edges after power-up
      ring_reset_cycles = rst_ring_n ? 0 : ring_reset_cycles + 1;
      if (ring_reset_cycles > 2)
        ring_reset_held = 1;
      word = ring_out;
      if (word[47] === 1'b1 && ring_reset_held) begin
        match = -1;
        foreach (ring_sent[i])
          if (match < 0 && word[45] && word[46] == ring_sent[i].word[46] && word[43:32] == ring_sent[i].word[43:32])
            match = i;
        if (match < 0)
          env.error($sformatf("ring: unexpected word %012h", word));
        else begin
          for (int i = 0; i < match; i++)
            ring_finish(ring_sent.pop_front());
          ring_sent[0].answered = 1;
          ring_sent[0].data = word[31:0];
          if (word[44])
            env.error($sformatf("ring: node %0d address %02h answered with the error flag", word[43:40], word[39:32]));
          ring_finish(ring_sent.pop_front());
        end
      end
      while (ring_sent.size() > 0 && ring_sent[0].age >= 64)
        ring_finish(ring_sent.pop_front());
    end
  end

  function automatic void ring_finish(ring_request r);
    r.done = 1;
    if (r.posted && !r.answered)
      env.error($sformatf("ring: no answer to a %s of node %0d address %02h", r.word[46] ? "write" : "read",
                          r.word[43:40], r.word[39:32]));
  endfunction

  function automatic ring_request ring_post(int node, int addr, bit write, logic [31:0] wdata);
    ring_request r = new();
    r.word = {1'b1, write, 2'b00, 4'(node), 8'(addr), wdata};
    r.data = 'x;
    ring_queue.push_back(r);
    return r;
  endfunction

  task automatic ring_wait(ring_request r);
    while (!r.done)
      @(negedge ring_clk);
  endtask

  function automatic bit ring_idle();
    return ring_queue.size() == 0 && ring_sent.size() == 0;
  endfunction

  // A first-cycle access goes straight onto ring_in at the next edge, ahead of the queue
  task automatic ring_access(input int node, input int addr, input bit write, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit answered, input bit first_cycle = 0);
    ring_request r;
    if (first_cycle) begin
      r = new();
      r.word = {1'b1, write, 2'b00, 4'(node), 8'(addr), wdata};
      r.data = 'x;
      #1;
      ring_in = r.word;
      ring_sent.push_back(r);
    end else
      r = ring_post(node, addr, write, wdata);
    ring_wait(r);
    rdata = r.data;
    answered = r.answered;
  endtask

  task automatic ring_read(input int node, input int addr, output logic [31:0] data);
    bit answered;
    ring_access(node, addr, 0, 0, data, answered);
    if (!answered)
      env.error($sformatf("ring: no answer to a read of node %0d address %02h", node, addr));
  endtask

  task automatic ring_write(input int node, input int addr, input logic [31:0] data);
    bit answered;
    logic [31:0] unused;
    ring_access(node, addr, 1, data, unused, answered);
    if (!answered)
      env.error($sformatf("ring: no answer to a write of node %0d address %02h", node, addr));
  endtask

  // Release one context without waiting for the answer, so releases follow each other on the ring
  function automatic void post_release(int context_id);
    ring_request r = ring_post(0, 8'h05, 1, {23'h0, 1'b0, 8'(context_id)});
    r.posted = 1;
  endfunction

  task automatic expect_register(input int node, input int addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    ring_read(node, addr, data);
    if (data !== value)
      env.error($sformatf("%s: node %0d register %02h is %08h, expected %08h", what, node, addr, data, value));
    else
      env.note_check(what);
  endtask

  // Firmware releases a quarantined context once its targets have dropped the command
  initial begin
    while (env == null)
      #1;
    forever begin
      bench_cmd bc;
      while (release_q.size() == 0)
        #100;
      bc = release_q.pop_front();
      releasing = 1;
      for (int wait_ns = 0; (bc.late_frames_due > 0 || bc.release_held) && wait_ns < 20000; wait_ns += 100)
        #100;
      if (bc.late_frames_due > 0)
        env.error($sformatf("write %0d: late frames never went out", bc.id));
      if (bc.release_held)
        env.error($sformatf("write %0d: release still held after 20 us", bc.id));

      env.targets[bc.target_a].abort(16'(bc.context_id));
      env.targets[bc.target_b].abort(16'(bc.context_id));

      // A frame whose EOF came less than 100 ns before the release may be taken for the next command.
      for (int wait_ns = 0; bc.frames_on_link > 0 && wait_ns < 20000; wait_ns += 10)
        #10;
      if (bc.frames_on_link > 0)
        env.error($sformatf("write %0d: %0d frames still unanswered on the link after 20 us", bc.id,
                            bc.frames_on_link));
      while ($realtime < bc.last_frame_acked_ns + 100)
        #10;
      post_release(bc.context_id);
      bc.released_ns = $realtime;
      releasing = 0;
    end
  end

  // Keep every target's XFER_RDY and RESPONSE queue up to date
  initial begin
    while (env == null)
      #1;
    forever begin
      #5;
      foreach (env.targets[i])
        env.target_poll(env.targets[i]);
    end
  end

  // reset and set-up steps

  // The pins fall just after time 0, so that the reset synchronizers assert at once as they would at power-up.
  task automatic power_on();
    #0.1;
    rst_core_n = 0;
    rst_ring_n = 0;
    for (int n = 0; n < 8; n++) begin
      phy_rst_tx_n[n] = 0;
      phy_rst_rx_n[n] = 0;
    end
    #250;
    rst_core_n = 1;
    rst_ring_n = 1;
    for (int n = 0; n < 8; n++) begin
      phy_rst_tx_n[n] = 1;
      phy_rst_rx_n[n] = 1;
    end
    $display("%0t: power-on reset released", $realtime);

    // Read lane 0's overflow counter in every ring cycle from the release on. Those that arrive before the ring
    // reset ends are dropped, and every one after it must read zero.
    for (int i = 0; i < 16; i++)
      power_on_reads.push_back(ring_post(1, 8'h0F, 0, 0));

    // ring words are dropped until the ring leaves reset, five ring_clk cycles later
    #60;
    env.powered_up = 1;
  endtask

  // Read one register of every lane, with the eight requests on the ring together
  task automatic read_lanes(input int addr, output logic [31:0] data[8]);
    ring_request r[8];
    for (int n = 0; n < 8; n++)
      r[n] = ring_post(n + 1, addr, 0, 0);
    for (int n = 0; n < 8; n++) begin
      ring_wait(r[n]);
      if (!r[n].answered)
        env.error($sformatf("ring: no answer to a read of node %0d address %02h", n + 1, addr));
      data[n] = r[n].data;
    end
  endtask

  task automatic expect_lanes(input int addr, input logic [31:0] values[8], input string what);
    logic [31:0] data[8];
    read_lanes(addr, data);
    for (int n = 0; n < 8; n++)
      if (data[n] !== values[n])
        env.error($sformatf("%s: node %0d register %02h is %08h, expected %08h", what, n + 1, addr, data[n],
                            values[n]));
      else
        env.note_check(what);
  endtask

  // Poll the lane status registers until every lane shows ready, or give up
  task automatic poll_lanes_ready(input int tries, output logic [31:0] status[8]);
    for (int attempt = 0; attempt < tries; attempt++) begin
      bit all_ready = 1;
      read_lanes(8'h06, status);
      for (int n = 0; n < 8; n++)
        if (status[n][0] !== 1'b1)
          all_ready = 0;
      if (all_ready)
        return;
      #200;
    end
  endtask

  task automatic wait_lanes_ready();
    logic [31:0] identity[8];
    logic [31:0] status[8];
    int answered = 0;
    foreach (power_on_reads[i]) begin
      ring_wait(power_on_reads[i]);
      if (power_on_reads[i].answered) begin
        answered++;
        if (power_on_reads[i].data !== 32'h0)
          env.error($sformatf("lane 0 counter 0F read %08h just after the power-on reset", power_on_reads[i].data));
        else
          env.note_check("counter zero just after the power-on reset");
      end
    end
    if (answered == 0)
      env.error("no read of lane 0 counter 0F was answered in the first cycles after the power-on reset");
    expect_register(0, 8'h00, 32'h534D0001, "identity");
    for (int n = 0; n < 8; n++)
      identity[n] = {16'h4C41, 13'h0, 3'(n)};
    expect_lanes(8'h00, identity, "identity");
    poll_lanes_ready(100, status);
    for (int n = 0; n < 8; n++)
      if (status[n][0] !== 1'b1 || status[n][3] !== 1'b1 || status[n][2] !== phy_rate_24g[n])
        env.error($sformatf("lane %0d status %08h after power-on", n, status[n]));
    expect_register(0, 8'h06, 32'h0000_0100, "contexts free after power-on");
  endtask

  // Program the target table entries that differ from their reset values
  task automatic program_targets();
    foreach (env.targets[i])
      if (env.targets[i].sas != TARGET_SAS_BASE + 64'(i)) begin
        ring_write(0, 8'h10 + 2 * i, env.targets[i].sas[63:32]);
        ring_write(0, 8'h11 + 2 * i, env.targets[i].sas[31:0]);
      end
  endtask

  task automatic set_timeouts(input int xfer_ticks, input int response_ticks);
    env.timeout_epoch++;
    ring_write(0, 8'h03, xfer_ticks);
    ring_write(0, 8'h04, response_ticks);
    env.xfer_ticks = xfer_ticks;
    env.response_ticks = response_ticks;
    env.timeout_epoch++;
  endtask

  task automatic issue(bench_cmd c);
    issue_q.push_back(c);
  endtask

  task automatic wait_all(input real limit_ns);
    real start = $realtime;
    while (issue_q.size() > 0 || env.outstanding() > 0 || cmd_valid) begin
      #200;
      if ($realtime - start > limit_ns) begin
        env.error($sformatf("%0d writes still outstanding, %0d waiting to be issued", env.outstanding(),
                            issue_q.size()));
        break;
      end
    end
    while (release_q.size() > 0 || releasing || !ring_idle())
      #200;
  endtask

  // After every write has ended and every quarantined context is released
  task automatic check_contexts_returned();
    #500;
    expect_register(0, 8'h06, 32'h0000_0100, "contexts returned");
  endtask

  task automatic check_lane_counters(input int addr, input int expected[8], input string what);
    logic [31:0] values[8];
    for (int n = 0; n < 8; n++)
      values[n] = 32'(expected[n]);
    expect_lanes(addr, values, what);
  endtask

  task automatic hold_lane_reset(input int lane, input bit receive, input real ns);
    if (receive)
      phy_rst_rx_n[lane] = 0;
    else
      phy_rst_tx_n[lane] = 0;
    #(ns);
    phy_rst_rx_n[lane] = 1;
    phy_rst_tx_n[lane] = 1;
  endtask

  // Tests

  task automatic attach_targets();
    for (int i = 0; i < 16; i++)
      env.targets[i].leg = i < 8 ? 0 : 1;
  endtask

  task automatic test_workload();
    $display("CHECK R1 R9: workload, eight lanes at 24G, ACK delay above eight frames");
    foreach (env.lanes[n]) begin
      env.lanes[n].ack_delay_ns = 4800;
      env.lanes[n].open_delay_ns = 300;
      env.lanes[n].aip_count = 3;
      env.lanes[n].initial_credit = 8;
    end
    for (int i = 0; i < 4; i++) begin
      env.targets[i].max_bursts = 2;
      env.targets[8 + i].max_bursts = 2;
    end
    env.axi_latency_max = 150;
    env.max_outstanding = 4;
    for (int i = 0; i < 4; i++)
      issue(env.new_cmd(i, 8 + i, 16384));
    wait_all(40000);
    $display("FIGURE lane_frame_cycles %0d", env.lane_frame_cycles);
    if (env.frame_intervals == 0)
      env.error("no DATA frame interval was measured");
    if (env.lane_frame_cycles > 268)
      env.error($sformatf("lane_frame_cycles %0d is above 268", env.lane_frame_cycles));
    for (int n = 0; n < 8; n++) begin
      $display("lane %0d: at most %0d frames awaiting ACK", n, env.awaiting_ack_max[n]);
      if (env.awaiting_ack_max[n] <= 8)
        env.error($sformatf("lane %0d never had more than eight frames awaiting ACK", n));
    end
  endtask

  task automatic test_rate12();
    $display("CHECK: eight lanes at 12G with bit errors toward the initiator");
    foreach (env.lanes[n]) begin
      env.lanes[n].ack_delay_ns = 3000;
      env.lanes[n].initial_credit = 8;
      env.lanes[n].bit_error_percent = 15;
    end
    for (int i = 0; i < 4; i++) begin
      env.targets[i].max_bursts = 2;
      env.targets[8 + i].max_bursts = 2;
    end
    // a timeout above 16 bits must act as the longest one, not as its low half
    for (int n = 0; n < 8; n++) begin
      ring_write(n + 1, 8'h02, 32'h0080_0000);
      expect_register(n + 1, 8'h02, 32'h0080_0000, "lane register reads back its write");
    end
    env.max_outstanding = 4;
    for (int i = 0; i < 4; i++)
      issue(env.new_cmd(i, 8 + i, 4096 + 1024 * (i % 3)));
    wait_all(40000);
    $display("rate12 lane_frame_cycles %0d", env.lane_frame_cycles);
    if (env.frame_intervals == 0 || env.lane_frame_cycles > 268)
      env.error($sformatf("12G lane_frame_cycles %0d over %0d intervals", env.lane_frame_cycles, env.frame_intervals));
    if (env.crc_errors_sent.sum() == 0)
      env.error("no frame toward the initiator carried a bit error");
    check_lane_counters(8'h0E, env.crc_errors_sent, "CRC error counter");
  endtask

  task automatic test_rejects();
    $display("CHECK R7: OPEN_REJECT retries across lanes, permanent kinds, exhausted retries, collisions");
    env.targets[0].reject_kind = P_REJ_RETRY;
    env.targets[0].reject_percent = 40;
    env.targets[1].reject_kind = P_REJ_PATHWAY;
    env.targets[1].reject_percent = 40;
    env.targets[2].sas = 64'h40000000_00000102;
    env.targets[10].reject_kind = P_REJ_PATHWAY;
    env.targets[10].reject_percent = 30;
    env.targets[8].reject_kind = P_REJ_BAD_DEST;
    env.targets[9].reject_kind = P_REJ_RETRY;
    env.targets[9].reject_percent = 100;
    env.targets[12].reject_kind = P_REJ_PROTOCOL;
    foreach (env.targets[i]) begin
      env.targets[i].xfer_delay_ns = 150;
      env.targets[i].burst_bytes = 2048;
      env.targets[i].max_bursts = 2;
    end
    foreach (env.lanes[n]) begin
      env.lanes[n].collide = 1;
      env.lanes[n].open_delay_ns = 120;
      env.lanes[n].open_break_percent = 10;
      env.lanes[n].idle_break_ns = 3000;
    end
    program_targets();
    for (int n = 4; n < 8; n++)
      ring_write(n + 1, 8'h01, 4);

    // An OPEN dropped during an unanswered BREAK probe costs the lane its connection timeout, so keep it short.
    for (int n = 0; n < 8; n++)
      ring_write(n + 1, 8'h02, 60);
    env.max_outstanding = 12;
    // with four OPENs allowed on leg B, a narrow port busy on another lane can exhaust any of its targets
    for (int i = 0; i < 12; i++) begin
      int b = i % 6 == 5 ? 12 : 8 + i % 4;
      bench_cmd c = env.new_cmd(i % 4, b, 1024 * (1 + i % 4));
      c.allow_status(1, ST_RETRIES_EXHAUSTED);
      issue(c);
    end
    wait_all(150000);
    $display("collisions: initiator lost %0d, initiator won %0d", env.collisions_won, env.collisions_lost);
    if (env.collisions_won + env.collisions_lost == 0)
      env.error("no OPEN collision happened");
    check_lane_counters(8'h0A, env.rejects_sent, "OPEN_REJECT counter");

    // BREAKs of the far side's own, in place of an OPEN answer and while idle
    if (env.break_check) begin
      string counts = "";
      foreach (env.breaks_sent[n])
        counts = {counts, $sformatf(" %0d", env.breaks_sent[n])};
      $display("far-side BREAKs of its own, lanes 0 to 7:%s", counts);
      if (env.break_missed)
        $display("note: the far side stopped its BREAK probes at the first one left unanswered");
      else if (!env.checks_run.exists("lane answers the far side's BREAK"))
        env.error("the lane answered no BREAK of the far side's own");
    end
  endtask

  task automatic test_nak_timeout();
    bench_cmd c;
    logic [31:0] timeouts[8];
    longint timeout_total = 0;
    $display("CHECK R1: NAK and ACK/NAK timeout on DATA and COMMAND frames");
    for (int n = 0; n < 8; n++)
      ring_write(n + 1, 8'h02, 40);
    set_timeouts(8, 8);
    env.max_outstanding = 1;

    // the target answers CHECK CONDITION after its NAK, before the other leg has asked for data
    env.targets[0].respond_after_nak_ns = 800;
    env.targets[12].xfer_delay_ns = 3000;
    c = env.new_cmd(0, 12, 2048);
    c.fault[0] = FAULT_NAK_DATA;
    c.expect_status(0, ST_NAK);
    issue(c);
    c = env.new_cmd(1, 9, 2048);
    c.fault[1] = FAULT_NAK_COMMAND;
    c.expect_status(1, ST_NAK);
    issue(c);
    c = env.new_cmd(2, 10, 2048);
    c.fault[0] = FAULT_NO_ACK_DATA;
    c.expect_status(0, ST_ACK_TIMEOUT);
    issue(c);
    c = env.new_cmd(3, 11, 2048);
    c.fault[1] = FAULT_NO_ACK_COMMAND;
    c.expect_status(1, ST_ACK_TIMEOUT);
    issue(c);
    issue(env.new_cmd(1, 9, 3072));
    wait_all(100000);
    check_lane_counters(8'h0B, env.naks_sent, "NAK counter");

    // each of the two writes that lost an ACK costs its lane one ACK/NAK timeout
    read_lanes(8'h0C, timeouts);
    foreach (timeouts[n])
      timeout_total += timeouts[n];
    if (timeout_total != 2)
      env.error($sformatf("ACK/NAK timeout counters %p, expected 2 over all lanes", timeouts));
    else
      env.note_check("ACK/NAK timeout counter");
    expect_register(0, 8'h09, env.late_frames_sent, "RESPONSE for an ended leg is counted");
    if (env.late_frames_sent != 1)
      env.error($sformatf("%0d RESPONSEs were sent for an ended leg, expected 1", env.late_frames_sent));
  endtask

  task automatic test_crossed();
    logic [31:0] doubles;
    $display("CHECK R2 R8: crossed XFER_RDY order, 520-byte sectors, fetch-ahead cap, crossed RESPONSE order");
    $display("CHECK R3: a 32-tick XFER_RDY timeout ends its leg within two ticks");
    env.targets[0].sector = 520;
    env.targets[0].burst_bytes = 6240;
    env.targets[8].sector = 520;
    env.targets[8].burst_bytes = 6240;
    env.targets[0].serial = 1;
    env.targets[8].serial = 1;
    env.targets[8].lifo = 1;
    env.targets[8].xfer_delay_ns = 600;

    // alongside, one write whose leg B target never asks for data, with a timeout of 32 ticks
    env.targets[9].silent_xfer = 1;
    set_timeouts(32, 256);
    env.max_outstanding = 3;
    issue(env.new_cmd(1, 9, 1024));
    issue(env.new_cmd(0, 8, 18720));
    issue(env.new_cmd(0, 8, 17000));
    wait_all(60000);
    ring_read(0, 8'h07, doubles);
    $display("double fetches %0d", doubles);
    if (doubles == 0)
      env.error("both legs were blocked but no chunk was fetched twice");
    check_double_reads(0, 0);
  endtask

  task automatic test_lost_target();
    $display("CHECK R3: lost and silent targets over 264 writes, contexts released by firmware");

    // each leg has a lost target, a target that never asks for data and one that never answers
    for (int leg = 0; leg < 2; leg++) begin
      env.targets[4 + 4 * leg].reject_kind = P_REJ_NO_DEST;
      env.targets[5 + 4 * leg].silent_xfer = 1;
      env.targets[6 + 4 * leg].silent_resp = 1;
    end
    foreach (env.targets[i]) begin
      env.targets[i].max_bursts = 16;
      env.targets[i].xfer_delay_ns = 20;
      env.targets[i].resp_delay_ns = 20;
    end
    foreach (env.lanes[n]) begin
      env.lanes[n].open_delay_ns = 20;
      env.lanes[n].ack_delay_ns = 20;
    end
    set_timeouts(2, 2);
    env.max_outstanding = 48;
    for (int i = 0; i < 264; i++) begin
      int good = (i / 2) % 4;
      int other = 4 + (i / 8) % 4;
      if (i % 2 == 0)
        issue(env.new_cmd(good, 4 + other, 4 * env.rand_gen.range(1, 96)));
      else
        issue(env.new_cmd(other, 12 + good, 4 * env.rand_gen.range(1, 96)));
    end
    wait_all(60000);
  endtask

  // Leave the link up only on the lanes in the mask, and wait until each reports its state
  task automatic set_links(input logic [7:0] up);
    logic [31:0] status[8];
    bit settled;
    for (int n = 0; n < 8; n++)
      phy_link_up[n] = up[n];
    #400;
    for (int tries = 0; tries < 20; tries++) begin
      read_lanes(8'h06, status);
      settled = 1;
      for (int n = 0; n < 8; n++)
        if (status[n][0] !== up[n] || status[n][3] !== up[n])
          settled = 0;
      if (settled)
        break;
      #200;
    end
    for (int n = 0; n < 8; n++)
      if (status[n][0] !== up[n] || status[n][3] !== up[n])
        env.error($sformatf("lane %0d status %08h with the link %s", n, status[n], up[n] ? "up" : "down"));
      else
        env.note_check("lane status follows the link");
  endtask

  task automatic test_single_lane();
    real command_ack_ns = 3000;
    $display("CHECK R10: one busy lane at a time, then each lane pair alone with the other links down");
    env.targets[8].wait_partner = 1;
    env.max_outstanding = 1;
    issue(env.new_cmd(0, 8, 3584));
    wait_all(30000);
    $display("single lane: longest DATA frame interval %0d lane_clk cycles", env.lane_frame_cycles);

    // every frame must take the one ready lane of its leg
    env.targets[8].wait_partner = 0;

    // Leg B's second burst is one short frame from the middle of a staging word. It takes the lane buffer half that
    // still holds the first chunk's word there, so it must not start before its own word is written.
    for (int i = 8; i < 12; i++)
      env.targets[i].burst_bytes = 1040;
    for (int k = 0; k < 4; k++) begin
      $display("%0t: links up on lanes %0d and %0d only", $realtime, k, 4 + k);
      set_links(8'(8'h11 << k));
      issue(env.new_cmd(k, 8 + (k + 2) % 4, 1044 + 4 * k));
      wait_all(20000);
    end

    // More COMMAND frames than the lane holds descriptors go back to back on lane 0, each ACKed late, to targets that
    // never ask for data. Leg B times out early, so each completion shows when leg A's timeout ran out. The ACK comes
    // later than two ticks from the command's intake, so a timeout started at the intake instead of the ACK fails.
    void'($value$plusargs("command_ack_ns=%f", command_ack_ns));
    $display("%0t: 34 COMMAND frames on lane 0, ACKed %0.0f ns late, each XFER_RDY timeout from its ACK", $realtime,
             command_ack_ns);
    set_links(8'h11);
    env.lanes[0].ack_delay_ns = command_ack_ns;
    env.targets[5].silent_xfer = 1;
    env.targets[13].silent_xfer = 1;
    set_timeouts(2, 2);
    env.max_outstanding = 40;
    for (int i = 0; i < 34; i++)
      issue(env.new_cmd(5, 13, 1024));
    wait_all(30000);
    if (!env.checks_run.exists("leg A XFER_RDY timeout no earlier than its ticks after the COMMAND's ACK") ||
        env.checks_run["leg A XFER_RDY timeout no earlier than its ticks after the COMMAND's ACK"] < 34)
      env.error("fewer than 34 leg A timeouts were timed from their COMMAND's ACK");
    set_links(8'hFF);
  endtask

  task automatic test_backpressure();
    $display("CHECK: back-pressure on cmd, cpl, AXI AR and R, and withheld RRDY");
    env.cmd_gap_max = 30;
    env.cpl_ready_percent = 30;
    env.ar_ready_percent = 40;
    env.r_valid_percent = 50;
    foreach (env.lanes[n]) begin
      env.lanes[n].initial_credit = 1;
      env.lanes[n].rrdy_delay_percent = 60;
      env.lanes[n].rrdy_delay_max_ns = 1500;
    end
    env.max_outstanding = 6;
    for (int i = 0; i < 12; i++)
      issue(env.new_cmd(i % 4, 8 + (i + 1) % 4, 1024 * env.rand_gen.range(1, 4) - 4 * env.rand_gen.range(0, 3)));
    wait_all(40000);
  endtask

  // Allow a lane reset to fail every write then outstanding on that lane's leg
  function automatic void allow_lane_reset(int leg);
    foreach (env.cmds[i])
      if (env.cmds[i].taken && !env.cmds[i].completed) begin
        env.cmds[i].allow_status(leg, ST_LANE_RESET);
        env.cmds[i].allow_status(leg, ST_XFER_RDY_TIMEOUT);
        env.cmds[i].allow_status(leg, ST_RESPONSE_TIMEOUT);
      end
  endfunction

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] counts[8];
    logic [31:0] status[8];
    logic [31:0] zeros[8] = '{default: 0};
    logic [31:0] lane_resets[5] = '{32'd16, 32'd1024, 32'd64, 32'h5000_0000, 32'h0000_0001};
    ring_request reset_reads[16];
    bit answered;
    $display("CHECK R4: each reset alone in mid-traffic, and an access in the first cycle after it");
    foreach (env.lanes[n])
      env.lanes[n].ack_delay_ns = 800;
    foreach (env.targets[i])
      env.targets[i].max_bursts = 2;
    set_timeouts(16, 16);
    ring_write(1, 8'h01, 12);
    env.max_outstanding = 12;
    for (int i = 0; i < 30; i++)
      issue(env.new_cmd(i % 4, 8 + i % 4, 1024 * (1 + i % 6)));

    // lane 2 transmit reset
    #2500;
    $display("%0t: lane 2 transmit reset, %0d writes outstanding", $realtime, env.outstanding());
    allow_lane_reset(0);
    hold_lane_reset(2, 0, 300);

    // lane 5 receive reset
    #2500;
    $display("%0t: lane 5 receive reset, %0d writes outstanding", $realtime, env.outstanding());
    allow_lane_reset(1);
    hold_lane_reset(5, 1, 300);

    // ring reset, then a read in its first cycle
    #2500;
    $display("%0t: ring reset, %0d writes outstanding", $realtime, env.outstanding());
    ring_hold = 1;
    while (!ring_idle())
      #10;
    @(negedge ring_clk);
    rst_ring_n = 0;
    env.timeout_epoch++;
    env.xfer_ticks = 256;
    env.response_ticks = 256;
    #300;
    @(negedge ring_clk);
    rst_ring_n = 1;
    ring_access(0, 8'h00, 0, 0, data, answered, 1);
    ring_hold = 0;
    if (answered && data !== 32'h534D0001)
      env.error($sformatf("identity read in the first cycle after the ring reset gave %08h", data));
    if (!answered)
      $display("note: the read in the first ring_clk cycle after the ring reset was dropped");
    expect_register(1, 8'h01, 16, "ring reset restores lane registers");

    // every writable register of every lane, read in two successive ring_clk cycles
    foreach (lane_resets[k]) begin
      for (int n = 0; n < 8; n++) begin
        reset_reads[2 * n] = ring_post(n + 1, 8'h01 + k, 0, 0);
        reset_reads[2 * n + 1] = ring_post(n + 1, 8'h01 + k, 0, 0);
      end
      foreach (reset_reads[i]) begin
        ring_wait(reset_reads[i]);
        if (!reset_reads[i].answered || reset_reads[i].data !== lane_resets[k])
          env.error($sformatf("ring reset restores lane registers: node %0d register %02h read %08h, expected %08h",
                              i / 2 + 1, 8'h01 + k, reset_reads[i].data, lane_resets[k]));
        else
          env.note_check("ring reset restores lane registers");
      end
    end
    expect_register(0, 8'h03, 256, "ring reset restores top registers");
    set_timeouts(16, 16);

    // core reset, with a command offered in its first cycle
    #2500;
    $display("%0t: core reset, %0d writes outstanding", $realtime, env.outstanding());
    foreach (env.cmds[i])
      if (env.cmds[i].taken && !env.cmds[i].completed)
        env.cmds[i].lost = 1;
    @(negedge core_clk);
    rst_core_n = 0;
    hold_for_release = 1;
    #60;
    queue_stale_responses();
    #240;
    @(negedge core_clk);
    rst_core_n = 1;
    env.core_reset_end_ns = $realtime;
    cpl_seen = 0;
    foreach (env.cmds[i])
      if (env.cmds[i].taken && !env.cmds[i].completed)
        env.cmds[i].lost = 1;
    #1000;
    expect_register(0, 8'h06, 32'h0100_0000, "core reset quarantines every context");

    // drop open target commands with their bursts
    foreach (env.targets[i])
      foreach (env.targets[i].active[k]) begin
        if (env.targets[i].active[k].state == TC_BURST && !env.targets[i].active[k].dead)
          env.targets[i].bursts_open--;
        env.targets[i].active[k].dead = 1;
      end
    release_pending = 1;

    // release one context at a time while completions are held, so each command must take it
    env.cpl_ready_percent = 0;
    while (issue_q.size() < 3)
      issue(env.new_cmd(issue_q.size(), 8 + issue_q.size(), 2048));
    foreach (single_releases[j]) begin
      next_context = single_releases[j];
      ring_write(0, 8'h05, single_releases[j]);
      for (int wait_ns = 0; next_context >= 0 && wait_ns < 3000; wait_ns += 50)
        #50;
      if (next_context >= 0)
        env.error($sformatf("no command took context %0d after its release", single_releases[j]));
      next_context = -1;
    end
    expect_register(0, 8'h06, {7'h0, 9'(256 - $size(single_releases)), 16'h0}, "contexts released one at a time");
    env.cpl_ready_percent = 100;
    ring_write(0, 8'h05, 32'h0000_0100);

    // commands held since the reset are taken at once, so only the quarantined count is exact
    ring_read(0, 8'h06, data);
    if (data[24:16] != 0 || data[8:0] < 9'(256 - env.max_outstanding))
      env.error($sformatf("after the release of every context, register 06 is %08h", data));
    else
      env.note_check("release of every context");
    hold_for_release = 0;
    release_pending = 0;

    wait_all(150000);
    $display("completions with LANE_RESET: %0d", lane_reset_completions);
    if (lane_reset_completions == 0)
      $display("note: no write held a frame on a reset lane");

    // idle lanes: a transmit reset clears counters 08 to 0E, a receive reset clears 0F
    read_lanes(8'h08, counts);
    $display("%0t: transmit and receive resets of every lane, frames sent before %p", $realtime, counts);
    for (int n = 0; n < 8; n++)
      phy_rst_tx_n[n] = 0;
    #250;
    for (int n = 0; n < 8; n++)
      phy_rst_tx_n[n] = 1;
    wait_all_lanes_ready();

    // The far side holds back its reply to each lane's BREAK, and no lane may show ready before the reply.
    foreach (env.lanes[n])
      env.lanes[n].break_reply_delay_ns = 3000;
    for (int n = 0; n < 8; n++)
      phy_rst_rx_n[n] = 0;
    #250;

    // Release every lane 5 ns after one ring_clk edge, so that the counter copies of all lanes start in step.
    @(posedge ring_clk);
    receive_release_ns = $realtime;
    #5;
    for (int n = 0; n < 8; n++)
      phy_rst_rx_n[n] = 1;
    #1500;
    read_lanes(8'h06, status);
    for (int n = 0; n < 8; n++)
      if (status[n][0] !== 1'b0 || status[n][3] !== 1'b1)
        env.error($sformatf("lane %0d status %08h while its BREAK awaits the reply", n, status[n]));
      else
        env.note_check("lane not ready until its BREAK is answered");
    wait_all_lanes_ready();
    foreach (env.lanes[n])
      env.lanes[n].break_reply_delay_ns = 0;

    // a lane counter read can return a value up to about 1 us old
    #1200;
    for (int addr = 8'h08; addr <= 8'h0E; addr++)
      expect_lanes(addr, zeros, "transmit reset clears the lane counters");
    expect_lanes(8'h0F, zeros, "receive reset clears the elastic buffer counter");
    overflow_reads_across_receive_reset();
  endtask

  // A copy of a lane counter to ring_clk takes a few ring cycles, and a receive reset can fall in the middle of one.
  // The receive resets of lanes 0, 1 and 2 fall 5, 15 and 25 ns after an edge that is a multiple of three ring cycles
  // from the common release above, and each lane's counter 0F is read in every ring cycle around the fall. The count
  // is zero before the reset and cleared by it.
  task automatic overflow_reads_across_receive_reset();
    int answered;
    for (int n = 0; n < 3; n++) begin
      ring_request reads[16];
      answered = 0;

      // wait for an edge a multiple of three cycles after the release
      do
        @(posedge ring_clk);
      while (int'(($realtime - receive_release_ns) / 10.0) % 3 != 0);

      // read in 16 successive ring cycles, the reset falling after the first ten
      foreach (reads[i])
        reads[i] = ring_post(n + 1, 8'h0F, 0, 0);
      #(105 + 10 * n);
      fork
        hold_lane_reset(n, 1, 250);
      join_none

      // check each read
      foreach (reads[i]) begin
        ring_wait(reads[i]);
        if (!reads[i].answered)
          continue;
        answered++;
        if (reads[i].data !== 32'h0)
          env.error($sformatf("lane %0d counter 0F read %08h around a receive reset %0d ns after a ring_clk edge", n,
                              reads[i].data, 5 + 10 * n));
        else
          env.note_check("counter 0F across a receive reset");
      end
      if (answered != $size(reads))
        env.error($sformatf("lane %0d: %0d of %0d reads of counter 0F answered around its receive reset", n, answered,
                            $size(reads)));
    end
    #300;
    wait_all_lanes_ready();
  endtask

  // Targets still hold the lost writes, so have one of each leg answer one of them during the core reset
  function automatic void queue_stale_responses();
    foreach (env.cmds[i]) begin
      bench_cmd c = env.cmds[i];
      if (!c.lost || c.context_id < 0)
        continue;
      for (int leg = 0; leg < 2; leg++) begin
        target_model t = env.targets[leg ? c.target_b : c.target_a];
        out_frame o = new();
        o.frame = make_response(t.sas, {8'h00, 8'(c.context_id)}, 16'hFFFF, 8'h00);
        o.frame.dst = env.initiator_sas[23:0];
        o.cmd_key = c.id;
        o.late = 1;
        o.queued_ns = $realtime;
        t.out_q.push_back(o);
        c.late_frames_due++;
      end
      $display("%0t: targets %0d and %0d answer lost write %0d during the core reset", $realtime, c.target_a,
               c.target_b, c.id);
      return;
    end
    env.error("no write outstanding at the core reset was known to its targets");
  endfunction

  task automatic wait_all_lanes_ready();
    logic [31:0] status[8];
    poll_lanes_ready(20, status);
    for (int n = 0; n < 8; n++)
      if (status[n][0] !== 1'b1)
        env.error($sformatf("lane %0d not ready after its reset, status %08h", n, status[n]));
  endtask

  task automatic test_axi_error();
    bench_cmd c;
    logic [31:0] count;
    $display("CHECK: AXI SLVERR on one beat fails both legs with READ_ERROR");
    env.max_outstanding = 2;
    issue(env.new_cmd(0, 8, 6144));
    c = env.new_cmd(1, 9, 8192);
    env.plan_read_error(c, 1056);
    issue(c);
    issue(env.new_cmd(2, 10, 4096));
    c = env.new_cmd(3, 11, 5120);
    env.plan_read_error(c, 0);
    issue(c);
    issue(env.new_cmd(0, 9, 7168));
    wait_all(100000);
    ring_read(0, 8'h08, count);
    if (count != 32'(env.axi_error_beats_sent))
      env.error($sformatf("AXI error counter %0d, %0d error beats returned", count, env.axi_error_beats_sent));
  endtask

  task automatic test_late_response();
    bench_cmd c;
    int late_contexts[$];
    logic [31:0] count;
    bit reused = 0;
    int holders[4] = '{1, 2, 4, 5};
    int late_before;
    bench_cmd stale;
    bench_cmd fresh;
    longint drain_end_cycle = -1;
    int first_id;
    int waited;
    int unanswered;
    int unconfirmed;
    logic [31:0] stray_base;
    logic [31:0] before_release;
    logic [31:0] drain_end;
    logic [31:0] expected_count;
    $display("CHECK R3 R8: late XFER_RDY and RESPONSE after a timeout, and a new command in that context");
    env.targets[0].silent_xfer = 1;
    env.targets[0].late_ns = 6000;
    env.targets[9].silent_resp = 1;
    env.targets[9].late_ns = 6000;
    set_timeouts(2, 2);
    env.max_outstanding = 4;
    issue(env.new_cmd(0, 8, 2048));
    issue(env.new_cmd(1, 9, 2048));
    wait_all(60000);
    ring_read(0, 8'h09, count);
    if (count != 32'(env.late_frames_sent) || env.late_frames_sent != 2)
      env.error($sformatf("stray frame counter %0d, late frames sent %0d", count, env.late_frames_sent));
    foreach (env.cmds[i])
      late_contexts.push_back(env.cmds[i].context_id);

    // fill until a new write lands in a context that was quarantined
    set_timeouts(16, 16);
    env.max_outstanding = 32;
    for (int i = 0; i < 300 && !reused; i++) begin
      c = env.new_cmd(2 + i % 2, 10 + i % 2, 4 * env.rand_gen.range(1, 16));
      issue(c);
      while (issue_q.size() > 8)
        #100;
      foreach (env.cmds[k])
        if (env.cmds[k].id >= 2 && env.cmds[k].context_id >= 0)
          foreach (late_contexts[j])
            if (env.cmds[k].context_id == late_contexts[j])
              reused = 1;
    end
    wait_all(100000);
    foreach (env.cmds[k])
      if (env.cmds[k].id >= 2)
        foreach (late_contexts[j])
          if (env.cmds[k].context_id == late_contexts[j]) begin
            $display("write %0d reused context %0d", env.cmds[k].id, late_contexts[j]);
            env.note_check("new command in a released context");
          end
    if (!env.checks_run.exists("new command in a released context"))
      env.error("no new write was given a released context");

    // A late XFER_RDY reaches a failed leg while AXI reads are held and other XFER_RDYs wait for the transfer logic.
    // Firmware releases the context, then lets the reads go and offers a new write.
    $display("%0t: CHECK: a late XFER_RDY of a failed leg, then its context released and taken again", $realtime);
    ring_read(0, 8'h09, stray_base);
    env.targets[0].late_ns = 4500;
    env.targets[8].silent_xfer = 1;
    env.targets[9].silent_resp = 0;
    env.targets[9].late_ns = 0;
    foreach (holders[i]) begin
      env.targets[holders[i]].max_bursts = 2;
      env.targets[8 + holders[i]].max_bursts = 2;
    end
    set_timeouts(2, 16);
    env.max_outstanding = 16;
    late_before = env.late_frames_sent;
    env.ar_ready_percent = 0;
    stale = env.new_cmd(0, 8, 1024);
    stale.release_held = 1;
    first_id = stale.id;
    issue(stale);
    // Give each holder three writes, so that XFER_RDYs of leg A wait in the block while the reads are held and
    // the late one arrives among them. A holder grants two bursts at a time. A holder leg may still end in
    // XFER_RDY_TIMEOUT while the reads are held, which the interface description allows.
    for (int i = 0; i < 12; i++) begin
      c = env.new_cmd(holders[i % 4], 8 + holders[i % 4], 2048);
      c.allow_status(0, ST_XFER_RDY_TIMEOUT);
      c.allow_status(1, ST_XFER_RDY_TIMEOUT);
      issue(c);
    end

    // wait for the failed write's completion and for its late XFER_RDY to be taken in by a lane
    for (waited = 0; (!stale.completed || stale.late_frames_due > 0) && waited < 20000; waited += 10)
      #10;
    if (!stale.completed || stale.late_frames_due > 0) begin
      env.error($sformatf("write %0d: no completion or no late XFER_RDY within 20 us, so the phase ends here",
                          stale.id));
      env.ar_ready_percent = 100;
      stale.release_held = 0;
      wait_all(60000);
      return;
    end
    $display("%0t: write %0d in context %0d failed, and its late XFER_RDY was ACKed at %0.1f ns", $realtime,
             stale.id, stale.context_id, stale.last_frame_acked_ns);

    // Report the count before the release. The late XFER_RDY may be dropped at any time up to the end of the drain.
    #100;
    ring_read(0, 8'h09, before_release);
    unanswered = 0;
    foreach (env.cmds[k])
      if (env.cmds[k].id >= first_id)
        unanswered += env.cmds[k].xfer_rdys_unanswered();
    $display("%0t: register 09 grew by %0d before the release, late XFER_RDYs %0d, XFER_RDYs without DATA %0d",
             $realtime, before_release - stray_base, env.late_frames_sent - late_before, unanswered);
    if (before_release < stray_base + 32'(env.late_frames_sent - late_before))
      env.note_check("late XFER_RDY still inside the block at the release");
    else
      $display("%0t: the late XFER_RDY was dropped before the release, so the drain does not meet it", $realtime);

    // release the context while the reads are still held
    stale.release_held = 0;
    for (waited = 0; (stale.released_ns < 0 || !ring_idle()) && waited < 5000; waited += 10)
      #10;
    if (stale.released_ns < 0 || !ring_idle())
      env.error($sformatf("write %0d: release of context %0d not answered within 5 us", stale.id, stale.context_id));
    $display("%0t: context %0d released", $realtime, stale.context_id);
    // XFER_RDYs never wait in a lane behind held reads, so the drain ends
    // while the reads are still held
    for (waited = 0; cmd_ready !== 1'b1 && waited < 2000; waited += 10)
      #10;
    if (cmd_ready !== 1'b1)
      env.error("cmd_ready still low 2 us after the release while the reads are held");
    else
      env.note_check("drain ended with the reads held");

    // offer the new write and let the reads go in the same cycle
    fresh = env.new_cmd(3, 11, 2048);
    issue(fresh);
    env.ar_ready_percent = 100;
    waited = 0;
    while (cmd_ready !== 1'b1 && waited < 20000) begin
      @(posedge core_clk);
      #(env.sample_ns);
      waited++;
    end
    if (cmd_ready !== 1'b1)
      env.error("the drain after the release did not end within 20,000 core_clk cycles of the reads resuming");
    else begin
      drain_end_cycle = env.core_cycle;
      $display("%0t: drain ended, %0d core_clk cycles after the reads resumed", $realtime, waited);
      // A drop just before the end of the drain can still be missing from this read, so only report it.
      ring_read(0, 8'h09, drain_end);
      $display("%0t: register 09 grew by %0d by the end of the drain, late XFER_RDYs %0d", $realtime,
               drain_end - stray_base, env.late_frames_sent - late_before);
    end

    // the new write may only be taken once the drain has ended
    for (waited = 0; !fresh.taken && waited < 20000; waited += 10)
      #10;
    if (!fresh.taken)
      env.error($sformatf("write %0d not taken within 20 us of the reads resuming", fresh.id));
    else if (fresh.taken_cycle <= drain_end_cycle)
      env.error($sformatf("write %0d taken in cycle %0d, before the drain ended in cycle %0d", fresh.id,
                          fresh.taken_cycle, drain_end_cycle));
    else
      env.note_check("new write taken after the drain");
    wait_all(60000);
    if (fresh.context_id != stale.context_id)
      env.error($sformatf("write %0d took context %0d, not the released context %0d", fresh.id, fresh.context_id,
                          stale.context_id));
    else
      env.note_check("new write in the released context of a late XFER_RDY");
    if (!fresh.completed || fresh.result.leg_status[0] != ST_GOOD || fresh.result.leg_status[1] != ST_GOOD)
      env.error($sformatf("write %0d in the released context did not complete with both legs GOOD", fresh.id));
    else
      env.note_check("new write completed without the late XFER_RDY");

    // every late XFER_RDY and every XFER_RDY that no DATA answered was dropped and counted
    unanswered = 0;
    unconfirmed = 0;
    foreach (env.cmds[k])
      if (env.cmds[k].id >= first_id) begin
        unanswered += env.cmds[k].xfer_rdys_unanswered();
        unconfirmed += env.cmds[k].frames_unconfirmed;
        if (env.cmds[k].xfer_rdys_unanswered() > 0 && env.cmds[k].completed)
          $display("write %0d: %0d XFER_RDYs without DATA, leg statuses %0d and %0d", env.cmds[k].id,
                   env.cmds[k].xfer_rdys_unanswered(), env.cmds[k].result.leg_status[0],
                   env.cmds[k].result.leg_status[1]);
      end
    ring_read(0, 8'h09, count);
    $display("register 09 counted %0d in the phase, late XFER_RDYs %0d, XFER_RDYs without DATA %0d, unconfirmed %0d",
             count - stray_base, env.late_frames_sent - late_before, unanswered, unconfirmed);
    expected_count = stray_base + 32'(env.late_frames_sent - late_before + unanswered);
    if (count < expected_count)
      env.error($sformatf("dropped frames of the phase: register 09 counted %0d, expected at least %0d",
                          count - stray_base, expected_count - stray_base));
    else if (unconfirmed == 0 && count != expected_count)
      env.error($sformatf("dropped frames of the phase: register 09 counted %0d, expected %0d", count - stray_base,
                          expected_count - stray_base));
    else
      env.note_check("dropped frames of the phase counted");
    if (env.late_frames_sent != late_before + 1)
      env.error($sformatf("%0d late frames sent in the last phase, expected 1", env.late_frames_sent - late_before));
  endtask

  task automatic test_burst_cut();
    $display("CHECK R6: bursts cut back to back on one context");
    env.targets[0].sector = 520;
    env.targets[0].burst_bytes = 520;
    env.targets[0].xfer_delay_ns = 0;
    env.targets[8].sector = 520;
    env.targets[8].burst_bytes = 1040;
    env.targets[8].xfer_delay_ns = 0;
    env.targets[1].burst_bytes = 4;
    env.targets[1].xfer_delay_ns = 0;
    env.targets[9].burst_bytes = 8;
    env.targets[9].xfer_delay_ns = 0;
    env.max_outstanding = 1;
    issue(env.new_cmd(0, 8, 4160));
    issue(env.new_cmd(1, 9, 48));
    wait_all(40000);
  endtask

  // Post a batch of reads of node 0 together and compare each with its expected value
  task automatic expect_node0(input int addresses[$], input logic [31:0] values[$], input string what);
    ring_request reads[$];
    int mismatches = 0;
    foreach (addresses[i])
      reads.push_back(ring_post(0, addresses[i], 0, 0));
    foreach (reads[i]) begin
      ring_wait(reads[i]);
      if (reads[i].answered && reads[i].data === values[i]) begin
        env.note_check(what);
        continue;
      end

      // name the first few, then count the rest
      mismatches++;
      if (mismatches <= 4)
        env.error($sformatf("%s: node 0 register %02h is %08h, expected %08h", what, addresses[i], reads[i].data,
                            values[i]));
    end
    if (mismatches > 4)
      env.error($sformatf("%s: %0d of %0d registers differ", what, mismatches, reads.size()));
  endtask

  task automatic test_target_table();
    int addresses[$];
    logic [31:0] values[$];
    $display("CHECK: the target table reads back its reset values and every write at the written address");

    // the two accesses from power-on
    expect_register(0, 8'h11, 32'h0000_0100, "target 0 low word after power-on");
    ring_write(0, 8'h12, 32'h1234_5678);
    expect_register(0, 8'h12, 32'h1234_5678, "target 1 high word reads back its write");

    // reset values of every other word
    for (int i = 0; i < 16; i++) begin
      if (i != 1) begin
        addresses.push_back(8'h10 + 2 * i);
        values.push_back(32'h5000_0000);
      end
      addresses.push_back(8'h11 + 2 * i);
      values.push_back(32'h0000_0100 + 32'(i));
    end
    expect_node0(addresses, values, "target table reset values");

    // a value of its own in every word, written together and read back together
    addresses.delete();
    values.delete();
    for (int i = 0; i < 32; i++) begin
      ring_request r = ring_post(0, 8'h10 + i, 1, 32'h7A00_0000 + 32'(i) * 32'h0001_0203);
      r.posted = 1;
      addresses.push_back(8'h10 + i);
      values.push_back(32'h7A00_0000 + 32'(i) * 32'h0001_0203);
    end
    expect_node0(addresses, values, "target table reads back every write");
  endtask

  task automatic test_long_frames();
    bench_cmd long_xfer;
    bench_cmd long_responses;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int dropped = 0;
    $display("CHECK: an XFER_RDY of three payload dwords and RESPONSEs of two and six are taken or counted");
    set_timeouts(8, 8);
    env.targets[0].extra_xfer_dwords = 1;
    env.targets[1].extra_response_dwords = 1;
    env.targets[9].extra_response_dwords = 5;
    ring_read(0, 8'h09, count_before);

    // both writes at once, each allowed the timeout that a dropped frame leads to
    long_xfer = env.new_cmd(0, 8, 2048);
    long_xfer.allow_status(0, ST_XFER_RDY_TIMEOUT);
    long_responses = env.new_cmd(1, 9, 2048);
    long_responses.allow_status(0, ST_RESPONSE_TIMEOUT);
    long_responses.allow_status(1, ST_RESPONSE_TIMEOUT);
    issue(long_xfer);
    issue(long_responses);
    wait_all(30000);

    // a frame that was not taken must be counted as dropped
    ring_read(0, 8'h09, count_after);
    if (!long_xfer.completed || !long_responses.completed)
      return;
    report_long_frame("XFER_RDY of three payload dwords", long_xfer.result.leg_status[0], ST_XFER_RDY_TIMEOUT, dropped);
    report_long_frame("RESPONSE of two payload dwords", long_responses.result.leg_status[0], ST_RESPONSE_TIMEOUT,
                      dropped);
    report_long_frame("RESPONSE of six payload dwords", long_responses.result.leg_status[1], ST_RESPONSE_TIMEOUT,
                      dropped);
    if (count_after - count_before != 32'(dropped))
      env.error($sformatf("long frames: %0d dropped, but register 09 counted %0d", dropped,
                          count_after - count_before));
    else
      env.note_check("dropped long frames counted");
  endtask

  function automatic void report_long_frame(string frame, int status, int timeout_status, ref int dropped);
    if (status == timeout_status) begin
      dropped++;
      $display("%0t: %s dropped, leg status %0d", $realtime, frame, status);
    end else
      $display("%0t: %s taken, leg status %0d", $realtime, frame, status);
  endfunction

  // Let a target open the lane with nothing to send and hold the connection, then check the lane status
  task automatic hold_far_connection(input int target, input int lane, output bit connected);
    logic [31:0] status;
    int waited;
    env.targets[target].keep_connection = 1;
    env.targets[target].open_lane = lane;
    env.targets[target].open_empty = 1;
    for (waited = 0; env.targets[target].connected_ns < 0 && waited < 3000; waited += 10)
      #10;
    connected = env.targets[target].connected_ns >= 0;
    if (!connected) begin
      env.error($sformatf("target %0d could not connect to lane %0d", target, lane));
      return;
    end
    #500;
    ring_read(lane + 1, 8'h06, status);
    if (status[1] !== 1'b1)
      env.error($sformatf("lane %0d status %08h does not show the connection of target %0d", lane, status, target));
    $display("%0t: target %0d connected to lane %0d at %0.1f ns, lane status %08h", $realtime, target, lane,
             env.targets[target].connected_ns, status);
  endtask

  task automatic test_connected_target();
    bench_cmd c;
    bit connected;
    int waited;
    $display("CHECK: a COMMAND goes on the lane that its target has already connected, on lanes 6 and 0");
    env.stop_on_error = 1;
    env.targets[7].leg = 1;
    for (int n = 0; n < 8; n++)
      ring_write(n + 1, 8'h03, 60000);

    // target 7 opens lane 6 with nothing to send and keeps the connection
    hold_far_connection(7, 6, connected);
    if (!connected)
      return;

    // a write whose leg B names target 7
    c = env.new_cmd(0, 7, 2048);
    issue(c);
    wait_all(20000);
    if (c.command_lane[1] != 6)
      env.error($sformatf("write %0d: COMMAND for target 7 on lane %0d, not on lane 6 that target 7 holds", c.id,
                          c.command_lane[1]));
    else
      env.note_check("COMMAND on the lane that its target connected");

    // That write's leg A took lane 0, the first lane of a fresh leg, so lane 0 is no longer the choice for a new
    // target. Only the connection that target 2 opens below can bring the next leg A COMMAND back to it.
    if (c.command_lane[0] != 0) begin
      env.error($sformatf("write %0d: leg A COMMAND on lane %0d after the reset, not on lane 0", c.id,
                          c.command_lane[0]));
      return;
    end

    // close target 0's connection on lane 0 from the far side
    env.targets[0].done_when_idle = 1;
    for (waited = 0; env.targets[0].lane >= 0 && waited < 3000; waited += 10)
      #10;
    if (env.targets[0].lane >= 0) begin
      env.error("target 0 did not close its connection on lane 0 within 3 us");
      return;
    end

    // target 2 opens lane 0 and keeps the connection, then a write names target 2 for leg A
    hold_far_connection(2, 0, connected);
    if (!connected)
      return;
    c = env.new_cmd(2, 8, 2048);
    issue(c);
    wait_all(20000);
    if (c.command_lane[0] < 0)
      env.error($sformatf("write %0d: COMMAND for target 2 never reached it on lane 0, which target 2 holds", c.id));
    else if (c.command_lane[0] != 0)
      env.error($sformatf("write %0d: COMMAND for target 2 on lane %0d, not on lane 0 that target 2 holds", c.id,
                          c.command_lane[0]));
    else
      env.note_check("COMMAND on the lane that its target connected");
  endtask

  // Every chunk of a write that completed GOOD was read at least once
  function automatic void check_chunks_read(bench_cmd c);
    for (int chunk = 0; chunk < (int'(c.count) + 1023) / 1024; chunk++)
      if (!c.chunk_reads.exists(chunk))
        env.error($sformatf("write %0d in context %0d completed with no read of its chunk %0d", c.id, c.context_id,
                            chunk));
      else
        env.note_check("every chunk of a write read");
  endfunction

  // Reads of a chunk after its first, in the writes from first_id on
  function automatic int second_reads(int first_id);
    int repeats = 0;
    foreach (env.cmds[k])
      if (env.cmds[k].id >= first_id)
        foreach (env.cmds[k].chunk_reads[chunk])
          repeats += env.cmds[k].chunk_reads[chunk] - 1;
    return repeats;
  endfunction

  // A chunk read more than once is counted in register 0x07 of node 0
  task automatic check_double_reads(input int first_id, input logic [31:0] count_before);
    int repeats = second_reads(first_id);
    logic [31:0] count;
    ring_read(0, 8'h07, count);
    if (count - count_before != 32'(repeats))
      env.error($sformatf("%0d chunks read a second time, but register 07 counted %0d", repeats, count - count_before));
    else
      env.note_check("second reads counted");
  endtask

  task automatic wait_completed(bench_cmd c, input int limit_ns);
    for (int waited = 0; !c.completed && waited < limit_ns; waited += 10)
      #10;
    if (!c.completed)
      env.error($sformatf("write %0d not completed within %0d ns", c.id, limit_ns));
  endtask

  task automatic test_ended_leg();
    bench_cmd first;
    bench_cmd second;
    bench_cmd ended;
    bench_cmd reuse;
    bench_cmd failed;
    real start_ns;
    logic [31:0] doubles;
    $display("CHECK: no read or DATA of a write after its RESPONSE, and the next write in its context sends its own");
    env.stop_on_error = 1;
    env.late_read_check = 1;
    env.targets[4].leg = 1;
    env.targets[0].max_bursts = 3;
    env.targets[4].max_bursts = 3;
    foreach (env.lanes[n])
      env.lanes[n].ack_delay_ns = 10;
    env.axi_latency_max = 60;
    set_timeouts(0, 0);
    ring_read(0, 8'h07, doubles);

    // Two writes fill each leg's lane and transfer logic while the reads are held. The third asks for its data
    // behind them and then ends by its RESPONSE, before any of its data can be read.
    first = env.new_cmd(0, 4, 8192);
    second = env.new_cmd(0, 4, 8192);
    ended = env.new_cmd(0, 4, 600);
    ended.xfer_delay_ns = '{1100, 1100};
    ended.response_after_ns = '{3100, 3100};
    ended.no_late_data = 1;
    start_ns = $realtime;
    env.r_hold_from_ns = start_ns;
    env.r_hold_until_ns = start_ns + 5340;
    issue(first);
    issue(second);
    issue(ended);
    wait_completed(ended, 8000);
    $display("%0t: write %0d ended by its RESPONSEs in context %0d, reads held until %0.1f ns", $realtime, ended.id,
             ended.context_id, env.r_hold_until_ns);

    // the next write takes the context of the one that ended
    reuse = env.new_cmd(0, 4, 600);
    issue(reuse);
    wait_all(30000);
    if (reuse.context_id != ended.context_id)
      $display("note: write %0d took context %0d, not context %0d of write %0d", reuse.id, reuse.context_id,
               ended.context_id, ended.id);
    if (reuse.completed && reuse.result.status == ST_GOOD)
      check_chunks_read(reuse);
    check_double_reads(first.id, doubles);

    // A read error fails a write while its XFER_RDY of leg B waits behind two bursts, so that XFER_RDY must never
    // be carried out. Leg A asks for the other writes' data only after the failure.
    $display("%0t: CHECK: no read or DATA after a read error, and the next write in the context sends its own",
             $realtime);
    ring_read(0, 8'h07, doubles);
    first = env.new_cmd(0, 4, 4096);
    first.xfer_delay_ns[0] = 4000;
    second = env.new_cmd(0, 4, 4096);
    second.xfer_delay_ns[0] = 4000;
    failed = env.new_cmd(0, 4, 2048);
    env.plan_read_error(failed, 0);
    failed.no_late_data = 1;
    start_ns = $realtime;
    env.r_hold_from_ns = start_ns;
    env.r_hold_until_ns = start_ns + 3000;
    issue(first);
    issue(second);
    issue(failed);
    wait_completed(failed, 8000);
    for (int waited = 0; (failed.released_ns < 0 || !ring_idle()) && waited < 5000; waited += 10)
      #10;
    $display("%0t: write %0d failed in context %0d and its context was released", $realtime, failed.id,
             failed.context_id);
    reuse = env.new_cmd(0, 4, 1024);
    issue(reuse);
    wait_all(30000);
    if (reuse.context_id != failed.context_id)
      $display("note: write %0d took context %0d, not context %0d of write %0d", reuse.id, reuse.context_id,
               failed.context_id, failed.id);
    if (reuse.completed && reuse.result.status == ST_GOOD)
      check_chunks_read(reuse);
    check_double_reads(first.id, doubles);
  endtask

  task automatic test_credit_stall();
    int bytes = 2048;
    void'($value$plusargs("write_bytes=%d", bytes));
    $display("CHECK: twelve writes of %0d bytes, random XFER_RDYs, targets that close at once, and no lane BREAK",
             bytes);
    env.stop_on_error = 1;
    env.lane_break_error = 1;
    env.targets[1].leg = 1;
    foreach (env.lanes[n]) begin
      env.lanes[n].ack_delay_ns = 30;
      env.lanes[n].initial_credit = 8;
    end
    for (int i = 0; i < 2; i++) begin
      env.targets[i].burst_bytes = 2048;
      env.targets[i].random_bursts = 1;
      env.targets[i].max_bursts = 12;
      env.targets[i].done_when_idle = 1;
      env.targets[i].open_lane = 4 * i;
    end
    env.axi_latency_max = 60;
    env.max_outstanding = 12;
    for (int i = 0; i < 12; i++)
      issue(env.new_cmd(0, 1, bytes));
    wait_all(100000);
  endtask

  task automatic test_held_xfer_rdys();
    $display("CHECK: XFER_RDYs sent together once every COMMAND is ACKed outlast 20 us of held reads, timeout 2 ticks");
    env.stop_on_error = 1;
    env.targets[1].leg = 1;
    for (int i = 0; i < 2; i++) begin
      env.targets[i].max_bursts = 16;
      env.targets[i].xfer_delay_ns = 0;
      env.targets[i].hold_xfer_commands = 14;
    end
    set_timeouts(2, 256);
    env.max_outstanding = 7;
    env.r_hold_from_ns = $realtime;
    env.r_hold_until_ns = $realtime + 20000;
    for (int i = 0; i < 7; i++)
      issue(env.new_cmd(0, 1, 2048));
    wait_all(35000);
  endtask

  // Let a write's targets send the XFER_RDYs that its xfer_delay_ns holds back
  task automatic release_xfer_rdys(bench_cmd c);
    for (int leg = 0; leg < 2; leg++) begin
      target_cmd tc = env.targets[leg ? c.target_b : c.target_a].find(16'(c.context_id));
      if (tc == null)
        env.error($sformatf("write %0d: target of leg %s holds no command in context %0d", c.id, leg ? "B" : "A",
                            c.context_id));
      else
        tc.ready_ns = $realtime;
    end
  endtask

  task automatic test_dropped_marks();
    bench_cmd holders[$];
    bench_cmd ended[$];
    bench_cmd c;
    ring_request idle_writes[8];
    int contexts[int];
    int pending;
    int waited;
    int count = 200;
    int gap = 40;
    void'($value$plusargs("dropped_writes=%d", count));
    void'($value$plusargs("command_gap=%d", gap));
    $display("CHECK: %0d writes end by early RESPONSEs with their XFER_RDYs ACKed but not served, then new writes",
             count);
    $display("CHECK: at an XFER_RDY timeout of one tick, with targets that answer at once, all complete GOOD");
    env.stop_on_error = 1;
    foreach (env.targets[i]) begin
      env.targets[i].xfer_delay_ns = 0;
      env.targets[i].max_bursts = 80;
    end
    env.max_outstanding = 256;

    // Keep every connection open, so that COMMAND frames to one target follow each other on its lane
    for (int n = 0; n < 8; n++)
      idle_writes[n] = ring_post(n + 1, 8'h03, 1, 60000);
    foreach (idle_writes[n]) begin
      ring_wait(idle_writes[n]);
      if (!idle_writes[n].answered)
        env.error($sformatf("ring: no answer to a write of node %0d address 03", n + 1));
    end

    // Hold the read data. One holder write to each of targets 0 to 3 and 8 to 11, then the later writes, send their
    // COMMAND frames while every target holds its XFER_RDYs, so each target keeps a lane of its own.
    env.r_hold_from_ns = $realtime;
    env.r_hold_until_ns = 1.0e9;
    for (int i = 0; i < 4; i++) begin
      c = env.new_cmd(i, 8 + i, 64);
      c.xfer_delay_ns = '{1.0e9, 1.0e9};
      holders.push_back(c);
      issue(c);
    end

    // Offer these writes up to 40 cycles apart. Offered back to back, they make an assertion in the supervisor fail
    // before any write ends, a separate case that +command_gap=0 repeats.
    env.cmd_gap_max = gap;
    for (int i = 0; i < count; i++) begin
      c = env.new_cmd(1 + i % 3, 9 + i % 3, 4 * env.rand_gen.range(1, 64));
      c.xfer_delay_ns = '{1.0e9, 1.0e9};
      c.response_after_ns = '{1.0e9, 1.0e9};
      c.no_late_data = 1;
      ended.push_back(c);
      issue(c);
    end
    for (waited = 0; waited < 20000; waited += 100) begin
      #100;
      pending = 0;
      foreach (holders[k])
        if (!holders[k].command_received[0] || !holders[k].command_received[1])
          pending++;
      foreach (ended[k])
        if (!ended[k].command_received[0] || !ended[k].command_received[1])
          pending++;
      if (pending == 0 && $realtime > env.last_command_ack_ns)
        break;
    end
    if (pending > 0) begin
      env.error($sformatf("%0d of %0d writes without both COMMAND frames ACKed after 20 us", pending,
                          holders.size() + ended.size()));
      return;
    end
    #500;
    $display("%0t: %0d writes have both COMMAND frames ACKed", $realtime, holders.size() + ended.size());

    // Release the holders' XFER_RDYs. Their bursts take every lane and wait there for their read data, so no lane of
    // either leg is free from then on.
    foreach (holders[k])
      release_xfer_rdys(holders[k]);
    for (waited = 0; waited < 5000; waited += 10) begin
      #10;
      pending = 0;
      foreach (holders[k])
        if (holders[k].xfer_rdys_acked[0] == 0 || holders[k].xfer_rdys_acked[1] == 0)
          pending++;
      if (pending == 0)
        break;
    end
    if (pending > 0) begin
      env.error($sformatf("%0d holder writes still without both XFER_RDYs after 5 us", pending));
      return;
    end
    #500;
    $display("%0t: %0d holder writes wait for their read data", $realtime, holders.size());

    // Release the later writes' XFER_RDYs, which are accepted and wait in the transfer logic behind the busy lanes
    foreach (ended[k])
      release_xfer_rdys(ended[k]);
    for (waited = 0; waited < 20000; waited += 100) begin
      #100;
      pending = 0;
      foreach (ended[k])
        if (ended[k].xfer_rdys_acked[0] == 0 || ended[k].xfer_rdys_acked[1] == 0)
          pending++;
      if (pending == 0)
        break;
    end
    if (pending > 0) begin
      env.error($sformatf("%0d of %0d writes without both XFER_RDYs after 20 us", pending, ended.size()));
      return;
    end
    #500;

    // end each of them by RESPONSEs on both legs
    $display("%0t: %0d writes hold XFER_RDYs on both legs, each now ended by two RESPONSEs", $realtime,
             ended.size());
    foreach (ended[k])
      for (int leg = 0; leg < 2; leg++) begin
        target_cmd tc = env.targets[leg ? ended[k].target_b : ended[k].target_a].find(16'(ended[k].context_id));
        if (tc == null)
          env.error($sformatf("write %0d: target of leg %s holds no command in context %0d", ended[k].id,
                              leg ? "B" : "A", ended[k].context_id));
        else
          tc.early_response_ns = $realtime;
      end
    for (waited = 0; waited < 10000; waited += 100) begin
      #100;
      pending = 0;
      foreach (ended[k])
        if (!ended[k].completed)
          pending++;
      if (pending == 0)
        break;
    end
    if (pending > 0) begin
      env.error($sformatf("%0d of %0d writes not completed 10 us after their RESPONSEs", pending, ended.size()));
      return;
    end

    // Each write must have had a context of its own and sent no DATA, so each leg ended with its XFER_RDY unserved.
    foreach (ended[k]) begin
      contexts[ended[k].context_id] = 1;
      if (ended[k].bursts_with_data[0] + ended[k].bursts_with_data[1] > 0)
        env.error($sformatf("write %0d: DATA sent before its RESPONSEs", ended[k].id));
    end
    if (contexts.num() != ended.size())
      env.error($sformatf("the %0d ended writes used only %0d contexts", ended.size(), contexts.num()));
    else
      env.note_check("ended writes in contexts of their own");
    $display("%0t: %0d writes ended in %0d contexts, none sent DATA", $realtime, ended.size(), contexts.num());

    // let the reads go at a timeout of one tick
    set_timeouts(1, 16);
    env.cmd_gap_max = 0;
    env.r_hold_until_ns = $realtime;
    $display("%0t: XFER_RDY timeout one tick, reads resume", $realtime);

    // The last holder burst has left the leg's transfer logic once its data reaches the target.
    for (waited = 0; waited < 5000; waited += 10) begin
      #10;
      pending = 0;
      foreach (holders[k])
        if (!holders[k].data_done[0] || !holders[k].data_done[1])
          pending++;
      if (pending == 0)
        break;
    end
    if (pending > 0) begin
      env.error($sformatf("%0d holder writes still without all their data 5 us after the reads resumed", pending));
      return;
    end

    // check that each holder burst had a lane of its own
    for (int leg = 0; leg < 2; leg++) begin
      logic [7:0] lanes = '0;
      foreach (holders[k])
        lanes |= env.targets[leg ? holders[k].target_b : holders[k].target_a].data_lanes;
      if (lanes != (leg ? 8'hF0 : 8'h0F)) begin
        env.error($sformatf("leg %s: holder DATA on lanes %08b, not on each lane of the leg", leg ? "B" : "A", lanes));
        return;
      end
    end
    env.note_check("holder bursts on every lane");

    // new writes whose targets answer at once
    $display("%0t: holder data sent, 12 new writes", $realtime);
    for (int i = 0; i < 12; i++)
      issue(env.new_cmd(1 + i % 3, 9 + i % 3, 512));
    wait_all(15000);
  endtask

  // Targets that ACK within 20 lane_clk cycles and grant eight RRDYs, and reads that start within 60 cycles
  task automatic set_prompt_targets();
    foreach (env.lanes[n]) begin
      env.lanes[n].ack_delay_ns = 30;
      env.lanes[n].initial_credit = 8;
    end
    env.axi_latency_max = 60;
  endtask

  // Report the writes of a list that have not completed, and return their number
  function automatic int report_open(bench_cmd list[$], string what);
    int open = 0;
    foreach (list[i])
      if (!list[i].completed) begin
        open++;
        env.error($sformatf("%s: write %0d (targets %0d and %0d) %s", what, list[i].id, list[i].target_a,
                            list[i].target_b, list[i].taken ? "taken but not completed" : "never taken"));
      end
    return open;
  endfunction

  task automatic test_lost_link_burst();
    bench_cmd first;
    bench_cmd later[$];
    bench_cmd all[$];
    int waited;
    $display("CHECK: lanes 0 and 4 lose their links for good while they hold bursts, and both legs and cmd_* go on");
    set_prompt_targets();
    env.link_down_check = 1;
    env.targets[0].max_bursts = 2;
    env.targets[8].max_bursts = 2;

    // Keep each target's XFER_RDY on the lane of its COMMAND, so that both bursts sit on the lanes to be lost
    env.targets[0].open_lane = 0;
    env.targets[8].open_lane = 4;

    // hold the read data until after the links fall
    env.r_hold_from_ns = $realtime;
    env.r_hold_until_ns = 1.0e9;
    first = env.new_cmd(0, 8, 8192);
    first.expect_status(0, ST_LANE_RESET);
    first.expect_status(1, ST_LANE_RESET);
    issue(first);
    for (waited = 0; (first.xfer_rdys_acked[0] == 0 || first.xfer_rdys_acked[1] == 0) && waited < 5000; waited += 10)
      #10;
    if (first.xfer_rdys_acked[0] == 0 || first.xfer_rdys_acked[1] == 0) begin
      env.error($sformatf("write %0d: XFER_RDYs of both legs not taken within 5 us", first.id));
      return;
    end
    $display("%0t: write %0d has both XFER_RDYs, COMMAND frames on lanes %0d and %0d, read data held", $realtime,
             first.id, first.command_lane[0], first.command_lane[1]);

    // the first frame after power-on goes on the lowest lane of each leg
    if (first.command_lane[0] != 0 || first.command_lane[1] != 4) begin
      env.error($sformatf("write %0d: COMMAND frames on lanes %0d and %0d, not on lanes 0 and 4", first.id,
                          first.command_lane[0], first.command_lane[1]));
      return;
    end

    // drop lane 0, then lane 4, for the rest of the case
    #1500;
    phy_link_up[0] = 0;
    $display("%0t: link of lane 0 down", $realtime);
    #250;
    phy_link_up[4] = 0;
    $display("%0t: link of lane 4 down", $realtime);
    env.targets[0].open_lane = -1;
    env.targets[8].open_lane = -1;

    // let the reads go and offer two more writes
    #250;
    env.r_hold_until_ns = $realtime;
    later.push_back(env.new_cmd(0, 8, 4096));
    later.push_back(env.new_cmd(1, 10, 1024));
    foreach (later[i])
      issue(later[i]);
    all = later;
    all.push_front(first);
    $display("%0t: read data resumes, writes %0d and %0d offered", $realtime, later[0].id, later[1].id);

    // every write must end within 20 us, well inside the bench's own stall limit
    for (waited = 0; waited < 20000; waited += 10) begin
      #10;
      if (first.completed && later[0].completed && later[1].completed)
        break;
    end
    if (report_open(all, "20 us after the read data resumed with lanes 0 and 4 down") > 0) begin
      $display("%0t: cmd_ready %b, the case stops here", $realtime, cmd_ready);
      return;
    end
    $display("%0t: write %0d ended with leg statuses %0d and %0d, writes %0d and %0d completed", $realtime,
             first.id, first.result.leg_status[0], first.result.leg_status[1], later[0].id, later[1].id);

    // each lost burst fails its own leg
    for (int leg = 0; leg < 2; leg++)
      if (first.result.leg_status[leg] != ST_LANE_RESET)
        env.error($sformatf("write %0d: leg %s status %0d, expected %0d (LANE_RESET)", first.id, leg ? "B" : "A",
                            first.result.leg_status[leg], ST_LANE_RESET));
      else
        env.note_check($sformatf("leg %s of a burst on a lost lane ends LANE_RESET", leg ? "B" : "A"));

    // frames for targets 0 and 8 now go on the live lanes of each leg
    if (later[0].command_lane[0] < 1 || later[0].command_lane[0] > 3)
      env.error($sformatf("write %0d: leg A COMMAND on lane %0d, not on lanes 1 to 3", later[0].id,
                          later[0].command_lane[0]));
    else
      env.note_check("COMMAND for a target of a lost lane on a live lane");
    if (later[0].command_lane[1] < 5 || later[0].command_lane[1] > 7)
      env.error($sformatf("write %0d: leg B COMMAND on lane %0d, not on lanes 5 to 7", later[0].id,
                          later[0].command_lane[1]));
    else
      env.note_check("COMMAND for a target of a lost lane on a live lane");
    wait_all(5000);
  endtask

  task automatic test_busy_target_intake();
    bench_cmd long_write;
    bench_cmd follower;
    bench_cmd short_writes[$];
    bench_cmd extra;
    bench_cmd pair[$];
    longint offered_cycle;
    longint limit_cycles;
    int waited;
    bit prompt = 1;
    bit ordered = 1;
    $display("CHECK: writes to free lanes are taken while a command waits for the lanes of a running burst");
    set_prompt_targets();
    for (int i = 0; i < 8; i++) begin
      env.targets[i].leg = i < 4 ? 0 : 1;
      env.targets[i].xfer_delay_ns = 10;
      env.targets[i].max_bursts = 2;
    end

    // a 64 KiB write on lanes 0 and 4, then a write to the same targets
    long_write = env.new_cmd(0, 4, 65536);
    issue(long_write);
    for (waited = 0; !long_write.taken && waited < 2000; waited += 10)
      #10;
    if (!long_write.taken) begin
      env.error($sformatf("write %0d not taken within 2 us", long_write.id));
      return;
    end
    #1600;
    follower = env.new_cmd(0, 4, 4096);
    issue(follower);
    #200;

    // three short writes whose targets have free lanes
    for (int t = 1; t < 4; t++) begin
      short_writes.push_back(env.new_cmd(t, 4 + t, 1024));
      issue(short_writes[t - 1]);
    end
    offered_cycle = env.core_cycle;
    limit_cycles = longint'(3000.0 / env.core_period_ns);
    $display("%0t: writes %0d to %0d offered, write %0d %s", $realtime, short_writes[0].id, short_writes[2].id,
             follower.id, follower.taken ? "taken" : "not taken");
    for (waited = 0; waited < 3000; waited += 10) begin
      #10;
      if (short_writes[0].taken && short_writes[1].taken && short_writes[2].taken)
        break;
    end
    foreach (short_writes[i])
      if (!short_writes[i].taken || short_writes[i].taken_cycle - offered_cycle > limit_cycles) begin
        env.error($sformatf("write %0d to targets %0d and %0d not taken within 3 us of being offered",
                            short_writes[i].id, short_writes[i].target_a, short_writes[i].target_b));
        prompt = 0;
      end else
        env.note_check("write to free lanes taken within 3 us");
    if (!prompt) begin
      $display("%0t: cmd_ready %b, write %0d data done %0d/%0d, the case stops here", $realtime, cmd_ready,
               long_write.id, long_write.data_done[0], long_write.data_done[1]);
      return;
    end

    // the short writes complete while the long burst still runs
    for (waited = 0; waited < 10000; waited += 10) begin
      #10;
      if (short_writes[0].completed && short_writes[1].completed && short_writes[2].completed)
        break;
      if (long_write.data_done[0] || long_write.data_done[1])
        break;
    end
    if (report_open(short_writes, $sformatf("while write %0d's burst runs", long_write.id)) > 0)
      return;
    $display("%0t: writes %0d to %0d completed, write %0d still sending", $realtime, short_writes[0].id,
             short_writes[2].id, long_write.id);
    env.note_check("short writes completed during the long burst");

    // The follower's COMMANDs wait for lanes 0 and 4, so it completes after the long write. Meanwhile a short
    // write to free lanes is offered every 6 us, which keeps the bench's stall limit from ending the run.
    for (waited = 0; waited < 40000 && !(long_write.completed && follower.completed); waited += 100) begin
      #100;
      if (follower.completed && !long_write.completed && ordered) begin
        env.error($sformatf("write %0d completed before write %0d, whose burst held its lanes", follower.id,
                            long_write.id));
        ordered = 0;
      end

      // check the last short write, then offer the next
      if (waited % 6000 != 0 || long_write.data_done[0] || long_write.data_done[1])
        continue;
      extra = short_writes[short_writes.size() - 1];
      if (!extra.taken || extra.taken_cycle - offered_cycle > limit_cycles) begin
        env.error($sformatf("write %0d to targets %0d and %0d not taken within 3 us of being offered", extra.id,
                            extra.target_a, extra.target_b));
        return;
      end
      env.note_check("write to free lanes taken within 3 us");
      short_writes.push_back(env.new_cmd(1 + waited / 6000 % 3, 5 + waited / 6000 % 3, 1024));
      issue(short_writes[short_writes.size() - 1]);
      offered_cycle = env.core_cycle;
    end
    pair.push_back(long_write);
    pair.push_back(follower);
    if (report_open(pair, "40 us after the first short writes completed") > 0)
      return;
    if (ordered)
      env.note_check("write behind a running burst completes after it");
    wait_all(5000);
  endtask

  task automatic test_parked_burst_bound();
    int sizes[7] = '{16, 32, 48, 64, 16, 32, 48};
    bench_cmd background[$];
    bench_cmd parked;
    int mark[2] = '{-1, -1};
    int went_ahead[2] = '{-1, -1};
    int ahead;
    int waited;
    longint accepted_cycle = -1;
    bit stopped = 0;
    $display("CHECK: a 1 KiB write parked behind seven writes of 1 KiB bursts starts within 12 DATA frames");
    set_prompt_targets();
    env.targets[4].leg = 1;
    foreach (env.targets[i]) begin
      env.targets[i].burst_bytes = 1024;
      env.targets[i].xfer_delay_ns = 10;
      env.targets[i].max_bursts = 8;
    end
    env.max_outstanding = 8;
    foreach (sizes[i]) begin
      background.push_back(env.new_cmd(0, 4, 1024 * sizes[i]));
      issue(background[i]);
    end
    for (waited = 0; !background[0].taken && waited < 2000; waited += 10)
      #10;
    if (!background[0].taken) begin
      env.error($sformatf("write %0d not taken within 2 us", background[0].id));
      return;
    end

    // Replace each background write as it completes, so the block always holds seven of them.
    for (waited = 0; waited < 40000; waited += 10) begin
      #10;
      foreach (background[i])
        if (background[i].completed) begin
          background[i] = env.new_cmd(0, 4, 1024 * env.rand_gen.range(16, 64));
          issue(background[i]);
        end

      // the parked write follows 3.2 us after the first
      if (parked == null && waited >= 3200) begin
        parked = env.new_cmd(0, 4, 1024);
        issue(parked);
        $display("%0t: write %0d offered behind seven writes", $realtime, parked.id);
        continue;
      end
      if (parked == null)
        continue;

      // count the DATA frames of other writes that each target gets after the parked XFER_RDY is ACKed
      for (int leg = 0; leg < 2; leg++) begin
        target_model t = env.targets[leg ? 4 : 0];
        if (mark[leg] < 0 && parked.xfer_rdys_acked[leg] > 0) begin
          mark[leg] = t.data_frames;
          $display("%0t: leg %s XFER_RDY of write %0d in context %0d taken", $realtime, leg ? "B" : "A", parked.id,
                   parked.context_id);
        end
        if (mark[leg] < 0 || went_ahead[leg] >= 0)
          continue;
        ahead = t.data_frames - mark[leg];
        if (parked.bursts_with_data[leg] > 0) begin
          went_ahead[leg] = ahead - 1;
          continue;
        end
        if (ahead > 12) begin
          env.error($sformatf("write %0d: %0d DATA frames of other writes on leg %s after its XFER_RDY",
                              parked.id, ahead, leg ? "B" : "A"));
          stopped = 1;
        end
      end
      if (stopped || parked.completed)
        break;

      // Count from the later XFER_RDY of the two legs, because the targets choose when to grant them. Each
      // leg then carries at most 12 DATA frames of other writes and its own, one 1 KiB burst per connection
      // to the narrow target port. At about 0.8 us a burst (OPEN, the 447 ns frame, the next XFER_RDY and
      // CLOSE) that is 10.4 us, and 15 us leaves room for the RESPONSE.
      if (accepted_cycle < 0 && mark[0] >= 0 && mark[1] >= 0)
        accepted_cycle = env.core_cycle;
      if (accepted_cycle >= 0 && (env.core_cycle - accepted_cycle) * env.core_period_ns > 15000) begin
        env.error($sformatf("write %0d not completed within 15 us of its XFER_RDYs", parked.id));
        stopped = 1;
        break;
      end
    end
    if (stopped || parked == null || !parked.completed) begin
      if (!stopped)
        env.error("the parked write did not complete within 40 us");
      $display("%0t: %0d writes completed, the case stops here", $realtime, completions);
      return;
    end
    for (int leg = 0; leg < 2; leg++)
      $display("leg %s: %0d DATA frames of other writes went ahead of write %0d", leg ? "B" : "A", went_ahead[leg],
               parked.id);
    env.note_check("parked burst started within 12 DATA frames");

    // end the background writes between their bursts
    $display("%0t: write %0d completed, background writes end by RESPONSEs", $realtime, parked.id);
    env.targets[0].wind_down = 1;
    env.targets[4].wind_down = 1;
    wait_all(20000);
  endtask

  // A holder keeps its context in use, because its targets send no XFER_RDY until they wind down. The reset
  // timeouts of 256 ticks, about 250 us, outlast the case.
  function automatic bench_cmd new_holder(int index);
    bench_cmd c = env.new_cmd(1 + index % 3, 9 + index % 3, 1024);
    c.expect_status(0, ST_GOOD);
    c.expect_status(1, ST_GOOD);
    return c;
  endfunction

  function automatic bit commands_received(bench_cmd list[$]);
    foreach (list[i])
      if (!list[i].command_received[0] || !list[i].command_received[1])
        return 0;
    return 1;
  endfunction

  // Park two writes in contexts base + 16 and base + 17 behind a churn in contexts base to base + 6. Every
  // other context up to base + 15 is held, and the holders stay for the next placement.
  task automatic park_bursts(input int base, ref bench_cmd holders[$], output bit passed);
    int sizes[7] = '{16, 32, 48, 64, 16, 32, 48};
    bench_cmd churn[7];
    bench_cmd parked[2];
    bench_cmd placed[$];
    bit released[2] = '{0, 0};
    int seen[2] = '{0, 0};
    string order[2] = '{"", ""};
    int mark[2][2] = '{'{-1, -1}, '{-1, -1}};
    int went_ahead[2][2] = '{'{-1, -1}, '{-1, -1}};
    longint accepted_cycle[2] = '{-1, -1};
    int ahead;
    int waited;
    bit stopped = 0;
    passed = 0;
    $display("CHECK: writes in contexts %0d and %0d start within 12 DATA frames of writes parked in contexts %0d to %0d",
             base + 16, base + 17, base, base + 6);
    expect_register(0, 8'h06, 32'(256 - holders.size()), "contexts held between placements");
    env.targets[0].data_lanes = '0;
    env.targets[4].data_lanes = '0;

    // fill the free contexts below the churn
    while (holders.size() < base) begin
      holders.push_back(new_holder(holders.size()));
      issue(holders[$]);
    end

    // churn of 1 KiB bursts, nine more holders, then the two parked writes with their XFER_RDYs held
    foreach (churn[i]) begin
      churn[i] = env.new_cmd(0, 4, 1024 * sizes[i]);
      placed.push_back(churn[i]);
      issue(churn[i]);
    end
    for (int i = 0; i < 9; i++) begin
      holders.push_back(new_holder(holders.size()));
      issue(holders[$]);
    end
    foreach (parked[i]) begin
      parked[i] = env.new_cmd(0, 4, 1024);
      parked[i].xfer_delay_ns = '{1.0e6, 1.0e6};
      placed.push_back(parked[i]);
      issue(parked[i]);
    end
    for (waited = 0; !commands_received(placed) && waited < 10000; waited += 10)
      #10;
    if (!commands_received(placed)) begin
      env.error("COMMAND frames of the churn and parked writes not all received within 10 us");
      return;
    end

    // check the placement, which rests on the lowest free context being taken
    foreach (churn[i])
      if (churn[i].context_id != base + i) begin
        env.error($sformatf("churn write %0d in context %0d, expected %0d", churn[i].id, churn[i].context_id,
                            base + i));
        return;
      end
    foreach (parked[i])
      if (parked[i].context_id != base + 16 + i) begin
        env.error($sformatf("write %0d in context %0d, so contexts 0 to %0d were not all in use", parked[i].id,
                            parked[i].context_id, base + 15));
        return;
      end
    $display("%0t: writes %0d and %0d in contexts %0d and %0d, contexts 0 to %0d in use", $realtime, parked[0].id,
             parked[1].id, base + 16, base + 17, base + 15);

    for (waited = 0; waited < 40000; waited += 10) begin
      #10;

      // note the context of each DATA frame that the two targets receive
      for (int leg = 0; leg < 2; leg++) begin
        target_model t = env.targets[leg ? 4 : 0];
        bit arrived = t.data_frames != seen[leg];
        seen[leg] = t.data_frames;
        if (arrived && released[leg])
          order[leg] = {order[leg], $sformatf(" %0d", t.last_data_context)};

        // Release both XFER_RDYs of the leg when a DATA frame of the last churn context arrives. They are then
        // taken just after the leg has started the churn's first context again, where an order that goes back
        // to the churn's group after the first parked write puts the most frames ahead of the second.
        if (!released[leg] && arrived && t.last_data_context == base + 6) begin
          foreach (t.active[j])
            if (t.active[j].cmd == parked[0] || t.active[j].cmd == parked[1])
              t.active[j].ready_ns = $realtime;
          released[leg] = 1;
          $display("%0t: leg %s XFER_RDYs of writes %0d and %0d released after a DATA frame of context %0d",
                   $realtime, leg ? "B" : "A", parked[0].id, parked[1].id, base + 6);
        end
      end

      if (!(released[0] && released[1]) && waited >= 15000) begin
        env.error($sformatf("no DATA frame of context %0d on leg %s within 15 us", base + 6, released[0] ? "B" : "A"));
        stopped = 1;
        break;
      end

      // count the DATA frames of other writes that each target gets after each parked XFER_RDY is ACKed
      foreach (parked[i])
        for (int leg = 0; leg < 2; leg++) begin
          target_model t = env.targets[leg ? 4 : 0];
          if (mark[i][leg] < 0 && parked[i].xfer_rdys_acked[leg] > 0) begin
            mark[i][leg] = t.data_frames;
            $display("%0t: leg %s XFER_RDY of write %0d in context %0d taken", $realtime, leg ? "B" : "A",
                     parked[i].id, parked[i].context_id);
          end
          if (mark[i][leg] < 0 || went_ahead[i][leg] >= 0)
            continue;
          ahead = t.data_frames - mark[i][leg];
          if (parked[i].bursts_with_data[leg] > 0) begin
            went_ahead[i][leg] = ahead - 1;
            continue;
          end
          if (ahead > 12) begin
            env.error($sformatf("write %0d: %0d DATA frames of other writes on leg %s after its XFER_RDY",
                                parked[i].id, ahead, leg ? "B" : "A"));
            stopped = 1;
          end
        end
      if (stopped)
        break;

      // time each parked write from the later of its two XFER_RDYs
      foreach (parked[i]) begin
        if (accepted_cycle[i] < 0 && mark[i][0] >= 0 && mark[i][1] >= 0)
          accepted_cycle[i] = env.core_cycle;
        if (!parked[i].completed && accepted_cycle[i] >= 0 &&
            (env.core_cycle - accepted_cycle[i]) * env.core_period_ns > 15000) begin
          env.error($sformatf("write %0d not completed within 15 us of its XFER_RDYs", parked[i].id));
          stopped = 1;
        end
      end
      if (stopped || parked[0].completed && parked[1].completed)
        break;
    end
    for (int leg = 0; leg < 2; leg++)
      $display("leg %s: DATA frames from the release on, by context:%s", leg ? "B" : "A", order[leg]);
    if (stopped || !parked[0].completed || !parked[1].completed) begin
      if (!stopped)
        env.error("the parked writes did not complete within 40 us");
      $display("%0t: %0d writes completed, the case stops here", $realtime, completions);
      return;
    end
    foreach (parked[i])
      for (int leg = 0; leg < 2; leg++)
        $display("leg %s: %0d DATA frames of other writes went ahead of write %0d in context %0d", leg ? "B" : "A",
                 went_ahead[i][leg], parked[i].id, parked[i].context_id);

    // The bound means something only while every burst of the leg waits for the same lane.
    for (int leg = 0; leg < 2; leg++) begin
      logic [7:0] lanes = env.targets[leg ? 4 : 0].data_lanes;
      if ($countones(lanes) != 1) begin
        env.error($sformatf("leg %s: churn and parked bursts went on lanes %08b", leg ? "B" : "A", lanes));
        return;
      end
      $display("leg %s: churn and parked bursts all on lane %0d", leg ? "B" : "A", $clog2(lanes));
    end
    env.note_check("parked burst in a higher group started within 12 DATA frames");
    passed = 1;
  endtask

  task automatic test_parked_burst_groups();
    int bases[3] = '{0, 112, 144};
    int holder_targets[6] = '{1, 2, 3, 9, 10, 11};
    bench_cmd holders[$];
    bit passed;
    int waited;
    set_prompt_targets();
    env.targets[4].leg = 1;

    // Offer the writes up to 40 cycles apart, because over a hundred of them offered back to back make the
    // supervisor's candidate queue assertion fail, as in dropped_marks.
    env.max_outstanding = 256;
    env.cmd_gap_max = 40;
    for (int i = 0; i <= 4; i += 4) begin
      env.targets[i].burst_bytes = 1024;
      env.targets[i].xfer_delay_ns = 10;
      env.targets[i].max_bursts = 9;
    end
    foreach (holder_targets[i]) begin
      env.targets[holder_targets[i]].silent_xfer = 1;
      env.targets[holder_targets[i]].max_bursts = 3;
    end

    // the boundary of groups 0 and 1, then groups 7 and 8, then groups 9 and 10
    foreach (bases[k]) begin
      if (k > 0) begin

        // end the churn between its bursts, and meanwhile hold all but seven of the free contexts below the next
        // churn, because seven are free only once the churn has ended
        $display("%0t: churn ends by RESPONSEs", $realtime);
        env.targets[0].wind_down = 1;
        env.targets[4].wind_down = 1;
        while (holders.size() < bases[k] - 7) begin
          holders.push_back(new_holder(holders.size()));
          issue(holders[$]);
        end
        for (waited = 0; (issue_q.size() > 0 || cmd_valid || env.outstanding() > holders.size()) && waited < 20000;
             waited += 100)
          #100;
        if (issue_q.size() > 0 || cmd_valid || env.outstanding() > holders.size()) begin
          env.error("churn not ended or holders not all taken 20 us after the churn was told to end");
          return;
        end
        env.targets[0].wind_down = 0;
        env.targets[4].wind_down = 0;

        // a read of register 06 shows a freed context from 100 ns after its completion
        #100;
      end
      park_bursts(bases[k], holders, passed);
      if (!passed)
        return;
    end

    // end the churn and the holders by RESPONSEs, so that every context returns
    $display("%0t: churn and %0d holders end by RESPONSEs", $realtime, holders.size());
    env.targets[0].wind_down = 1;
    env.targets[4].wind_down = 1;
    foreach (holder_targets[i])
      env.targets[holder_targets[i]].wind_down = 1;
    wait_all(20000);
  endtask

  // Wait for writes that complete only long after they start sending, such as those that the legs take in
  // different orders. Each DATA frame counts as progress for the stall watch, which still ends a run in which
  // no lane sends.
  task automatic wait_sending(bench_cmd list[$], input int limit_ns, input string what);
    int frames = 0;
    int sent;
    for (int waited = 0; waited < limit_ns; waited += 100) begin
      #100;
      sent = 0;
      foreach (env.targets[i])
        sent += env.targets[i].data_frames;
      if (sent != frames) begin
        frames = sent;
        last_progress_cycle = env.core_cycle;
      end
      if (env.outstanding() == 0 && issue_q.size() == 0 && !cmd_valid)
        break;
    end
    if (report_open(list, what) == 0)
      wait_all(5000);
  endtask

  task automatic test_busy_target_bursts();
    bench_cmd long_writes[$];
    bench_cmd short_write;
    longint xfer_cycle[2] = '{-1, -1};
    longint data_cycle[2] = '{-1, -1};
    real start_ns;
    int waited;
    bit started = 1;
    $display("CHECK: a burst to free lanes starts while two bursts wait for the busy lanes of their target pair");
    set_prompt_targets();
    env.targets[4].leg = 1;
    env.targets[5].leg = 1;
    foreach (env.targets[i])
      env.targets[i].xfer_delay_ns = 10;
    env.targets[0].max_bursts = 3;
    env.targets[4].max_bursts = 3;
    env.targets[0].hold_xfer_commands = 6;
    env.targets[4].hold_xfer_commands = 6;

    // three 32 KiB writes to targets 0 and 4, each asked for whole once all their COMMANDs are ACKed
    start_ns = $realtime;
    for (int i = 0; i < 3; i++) begin
      long_writes.push_back(env.new_cmd(0, 4, 32768));
      issue(long_writes[i]);
    end
    for (waited = 0; !long_writes[2].taken && waited < 2000; waited += 10)
      #10;
    if (!long_writes[2].taken) begin
      env.error($sformatf("write %0d not taken within 2 us", long_writes[2].id));
      return;
    end

    // a 4 KiB write to targets 1 and 5 while the first long write sends
    while ($realtime < start_ns + 1670)
      #10;
    if (long_writes[0].bursts_with_data[0] == 0 || long_writes[0].bursts_with_data[1] == 0 ||
        long_writes[0].data_done[0] || long_writes[0].data_done[1]) begin
      env.error($sformatf("write %0d is not sending on both legs 1.67 us after it was offered", long_writes[0].id));
      return;
    end
    short_write = env.new_cmd(1, 5, 4096);
    issue(short_write);
    $display("%0t: write %0d offered while write %0d sends", $realtime, short_write.id, long_writes[0].id);

    // time each leg from its XFER_RDY to its first DATA frame
    for (waited = 0; waited < 20000 && (data_cycle[0] < 0 || data_cycle[1] < 0); waited += 10) begin
      #10;
      for (int leg = 0; leg < 2; leg++) begin
        if (xfer_cycle[leg] < 0 && short_write.xfer_rdys_acked[leg] > 0)
          xfer_cycle[leg] = env.core_cycle;
        if (data_cycle[leg] < 0 && short_write.bursts_with_data[leg] > 0) begin
          data_cycle[leg] = env.core_cycle;
          if (long_writes[0].data_done[leg])
            env.error($sformatf("write %0d: leg %s DATA only after write %0d had sent all its data", short_write.id,
                                leg ? "B" : "A", long_writes[0].id));
          else
            env.note_check("burst to free lanes during a running burst");
        end
      end
    end

    // The two waiting long writes each hold the dispatcher for 64 cycles before they go back, so the short burst
    // reaches its lane within about 0.2 us. Its first read and 1 KiB frame take under 1 us more.
    for (int leg = 0; leg < 2; leg++) begin
      real delay_ns = (data_cycle[leg] - xfer_cycle[leg]) * env.core_period_ns;
      if (xfer_cycle[leg] < 0 || data_cycle[leg] < 0) begin
        env.error($sformatf("write %0d: leg %s has no XFER_RDY and DATA frame within 20 us", short_write.id,
                            leg ? "B" : "A"));
        started = 0;
      end else if (delay_ns > 3000) begin
        env.error($sformatf("write %0d: leg %s DATA %0.0f ns after its XFER_RDY, not within 3 us", short_write.id,
                            leg ? "B" : "A", delay_ns));
        started = 0;
      end else begin
        $display("leg %s: first DATA frame of write %0d %0.0f ns after its XFER_RDY", leg ? "B" : "A",
                 short_write.id, delay_ns);
        env.note_check("burst to free lanes within 3 us of its XFER_RDY");
      end
    end
    if (!started)
      $display("%0t: write %0d data done %0d/%0d", $realtime, long_writes[0].id, long_writes[0].data_done[0],
               long_writes[0].data_done[1]);

    // each leg may take the two waiting long writes in an order of its own
    long_writes.push_back(short_write);
    wait_sending(long_writes, 60000, "60 us after the short write");
    $display("longest DATA frame interval %0d lane_clk cycles", env.lane_frame_cycles);
    if (env.lane_frame_cycles > 268)
      env.error($sformatf("lane_frame_cycles %0d is above 268", env.lane_frame_cycles));
    else
      env.note_check("DATA frame interval at most 268 lane_clk cycles");
  endtask

  // Count the writes of a list that have not completed
  function automatic int open_writes(bench_cmd list[$]);
    int open = 0;
    foreach (list[i])
      if (!list[i].completed)
        open++;
    return open;
  endfunction

  task automatic test_busy_target_queue();
    bench_cmd long_write;
    bench_cmd queued[$];
    bench_cmd late_writes[2];
    bench_cmd everything[$];
    longint xfer_cycle[2][2] = '{'{-1, -1}, '{-1, -1}};
    longint data_cycle[2][2] = '{'{-1, -1}, '{-1, -1}};
    int queued_open[2][2] = '{'{-1, -1}, '{-1, -1}};
    real start_ns;
    real offered_ns;
    real end_ns;
    int waited;
    bit started;
    $display("CHECK: bursts to free lanes start while 150 bursts wait for the busy lanes of their target pair");
    set_prompt_targets();
    env.axi_latency_min = 10;
    env.max_outstanding = 256;
    env.targets[4].leg = 1;
    env.targets[5].leg = 1;
    foreach (env.targets[i]) begin
      env.targets[i].xfer_delay_ns = 10;
      env.targets[i].resp_delay_ns = 10;
    end

    // Targets 0 and 4 grant every write whole, in command order, once all 302 COMMANDs are ACKed.
    env.targets[0].max_bursts = 151;
    env.targets[4].max_bursts = 151;
    env.targets[0].hold_xfer_commands = 302;
    env.targets[4].hold_xfer_commands = 302;
    set_timeouts(4000, 4000);

    // The 150 bursts of 1 KiB go out one at a time on lanes 0 and 4, which takes about 140 us, so every write
    // must complete within 200 us.
    start_ns = $realtime;
    end_ns = start_ns + 200000;

    // a 32 KiB write and 150 writes of 1 KiB, all to targets 0 and 4
    long_write = env.new_cmd(0, 4, 32768);
    issue(long_write);
    for (int i = 0; i < 150; i++) begin
      queued.push_back(env.new_cmd(0, 4, 1024));
      issue(queued[i]);
    end
    for (waited = 0; !queued[149].taken && waited < 5000; waited += 10)
      #10;
    if (!queued[149].taken) begin
      env.error($sformatf("write %0d not taken within 5 us", queued[149].id));
      return;
    end
    $display("%0t: 151 writes to targets 0 and 4 taken", $realtime);

    // a 4 KiB write to targets 1 and 5 while the long write sends
    while ($realtime < start_ns + 10000)
      #10;
    if (long_write.bursts_with_data[0] == 0 || long_write.bursts_with_data[1] == 0 ||
        long_write.data_done[0] || long_write.data_done[1]) begin
      env.error($sformatf("write %0d is not sending on both legs 10 us after it was offered", long_write.id));
      return;
    end
    late_writes[0] = env.new_cmd(1, 5, 4096);
    issue(late_writes[0]);
    offered_ns = $realtime;
    $display("%0t: write %0d offered while write %0d sends", $realtime, late_writes[0].id, long_write.id);

    // time each leg of both late writes from its XFER_RDY to its first DATA frame
    while ($realtime < end_ns) begin
      #10;

      // the second late write follows 11 us after the first
      if (late_writes[1] == null && $realtime >= offered_ns + 11000) begin
        if (open_writes(queued) == 0) begin
          env.error($sformatf("the 1 KiB writes all completed within 21 us of write %0d", long_write.id));
          return;
        end
        late_writes[1] = env.new_cmd(1, 5, 4096);
        issue(late_writes[1]);
        $display("%0t: write %0d offered, write %0d %s, %0d writes of 1 KiB open", $realtime, late_writes[1].id,
                 long_write.id, long_write.completed ? "completed" : long_write.data_done[0] &&
                 long_write.data_done[1] ? "has sent its data" : "still sends", open_writes(queued));
      end

      started = late_writes[1] != null;
      foreach (late_writes[w]) begin
        if (late_writes[w] == null)
          continue;
        for (int leg = 0; leg < 2; leg++) begin
          if (xfer_cycle[w][leg] < 0 && late_writes[w].xfer_rdys_acked[leg] > 0) begin
            xfer_cycle[w][leg] = env.core_cycle;
            $display("%0t: leg %s XFER_RDY of write %0d taken", $realtime, leg ? "B" : "A", late_writes[w].id);
          end
          if (data_cycle[w][leg] < 0 && late_writes[w].bursts_with_data[leg] > 0) begin
            data_cycle[w][leg] = env.core_cycle;
            queued_open[w][leg] = open_writes(queued);
            $display("%0t: leg %s first DATA frame of write %0d, %0d writes of 1 KiB open", $realtime,
                     leg ? "B" : "A", late_writes[w].id, queued_open[w][leg]);
          end
          if (data_cycle[w][leg] < 0)
            started = 0;
        end
      end
      if (started)
        break;
    end

    // The XFER_RDYs of the 1 KiB writes reach lane 0 and lane 4 about 110 ns apart, longer than one burst's
    // 64-cycle wait, so few of them stand ahead of a late burst. Its first read and frame take under 1 us.
    foreach (late_writes[w])
      for (int leg = 0; leg < 2; leg++) begin
        real delay_ns = (data_cycle[w][leg] - xfer_cycle[w][leg]) * env.core_period_ns;
        if (late_writes[w] == null || xfer_cycle[w][leg] < 0 || data_cycle[w][leg] < 0) begin
          env.error($sformatf("write %0d: leg %s has no XFER_RDY and DATA frame within 200 us of the first write",
                              late_writes[w] == null ? -1 : late_writes[w].id, leg ? "B" : "A"));
          continue;
        end
        $display("leg %s: first DATA frame of write %0d %0.0f ns after its XFER_RDY", leg ? "B" : "A",
                 late_writes[w].id, delay_ns);
        if (delay_ns > 3000)
          env.error($sformatf("write %0d: leg %s DATA %0.0f ns after its XFER_RDY, not within 3 us",
                              late_writes[w].id, leg ? "B" : "A", delay_ns));
        else
          env.note_check("burst to free lanes within 3 us of its XFER_RDY");
        if (queued_open[w][leg] == 0)
          env.error($sformatf("write %0d: leg %s DATA only after the 1 KiB writes had all completed",
                              late_writes[w].id, leg ? "B" : "A"));
        else
          env.note_check("burst to free lanes ahead of the queued 1 KiB writes");
      end

    // let the queued writes finish
    everything = queued;
    everything.push_front(long_write);
    foreach (late_writes[w])
      if (late_writes[w] != null)
        everything.push_back(late_writes[w]);
    wait_sending(everything, int'(end_ns - $realtime), "200 us after the first write");
    $display("%0t: %0d writes completed", $realtime, completions);
    $display("longest DATA frame interval %0d lane_clk cycles", env.lane_frame_cycles);
    if (env.lane_frame_cycles > 268)
      env.error($sformatf("lane_frame_cycles %0d is above 268", env.lane_frame_cycles));
    else
      env.note_check("DATA frame interval at most 268 lane_clk cycles");
  endtask

  // Count the bursts of a list whose XFER_RDY a leg accepted and that have not started sending
  function automatic int waiting_bursts(bench_cmd list[$], int leg);
    int waiting = 0;
    foreach (list[i])
      if (list[i].xfer_rdys_acked[leg] > list[i].bursts_with_data[leg])
        waiting++;
    return waiting;
  endfunction

  // Read a write's context from the tag of its COMMAND frame at a target, -1 before the frame arrives
  function automatic int context_at_target(bench_cmd c, int target);
    foreach (env.targets[target].active[i])
      if (env.targets[target].active[i].cmd == c)
        return int'(env.targets[target].active[i].tag[7:0]);
    return -1;
  endfunction

  task automatic test_busy_target_contexts();
    localparam int QUEUED = 150;
    localparam int LATE = 10;
    bench_cmd long_write;
    bench_cmd queued[$];
    bench_cmd late_writes[LATE];
    bench_cmd everything[$];
    longint xfer_cycle[LATE][2];
    longint data_cycle[LATE][2];
    int waiting_at_xfer[LATE][2];
    int late_context[LATE];
    bit [15:0] residues = '0;
    real start_ns;
    real end_ns;
    int waited;
    $display("CHECK: bursts to free lanes on %0d contexts start while 100 bursts wait for the busy lanes", LATE);
    set_prompt_targets();
    env.axi_latency_min = 10;
    env.max_outstanding = 256;
    for (int i = 4; i < 8; i++)
      env.targets[i].leg = 1;

    // Hold every RESPONSE for 25 us. No context then frees while the late writes are offered, so they are
    // taken on consecutive contexts after the 1 KiB writes.
    foreach (env.targets[i]) begin
      env.targets[i].xfer_delay_ns = 10;
      env.targets[i].resp_delay_ns = 25000;
    end
    for (int w = 0; w < LATE; w++) begin
      late_context[w] = -1;
      for (int leg = 0; leg < 2; leg++) begin
        xfer_cycle[w][leg] = -1;
        data_cycle[w][leg] = -1;
        waiting_at_xfer[w][leg] = -1;
      end
    end

    // Targets 0 and 4 grant every write whole, in command order, once all their COMMANDs are ACKed.
    env.targets[0].max_bursts = QUEUED + 1;
    env.targets[4].max_bursts = QUEUED + 1;
    env.targets[0].hold_xfer_commands = 2 * (QUEUED + 1);
    env.targets[4].hold_xfer_commands = 2 * (QUEUED + 1);

    set_timeouts(4000, 4000);
    start_ns = $realtime;
    end_ns = start_ns + 300000;

    // a 32 KiB write and the 1 KiB writes, all to targets 0 and 4
    long_write = env.new_cmd(0, 4, 32768);
    issue(long_write);
    for (int i = 0; i < QUEUED; i++) begin
      queued.push_back(env.new_cmd(0, 4, 1024));
      issue(queued[i]);
    end

    // wait until both legs have accepted the XFER_RDY of every 1 KiB write
    for (waited = 0; waited < 40000; waited += 10) begin
      int granted = 0;
      #10;
      foreach (queued[i])
        if (queued[i].xfer_rdys_acked[0] > 0 && queued[i].xfer_rdys_acked[1] > 0)
          granted++;
      if (granted == QUEUED)
        break;
    end
    $display("%0t: %0d and %0d bursts of 1 KiB wait on legs A and B, write %0d %s", $realtime,
             waiting_bursts(queued, 0), waiting_bursts(queued, 1), long_write.id,
             long_write.data_done[0] && long_write.data_done[1] ? "has sent its data" : "still sends");
    if (waiting_bursts(queued, 0) < 100 || waiting_bursts(queued, 1) < 100) begin
      env.error("fewer than 100 bursts of 1 KiB wait once their XFER_RDYs are in");
      return;
    end

    // Offer each late write once the previous one sends on both legs. The target pairs take turns, so the
    // lane that a late write's target used last has finished the previous burst for it.
    for (int w = 0; w < LATE; w++) begin
      int target = 1 + w % 3;
      late_writes[w] = env.new_cmd(target, target + 4, 2048);
      issue(late_writes[w]);
      for (waited = 0; waited < 20000; waited += 10) begin
        #10;
        if (late_context[w] < 0)
          late_context[w] = context_at_target(late_writes[w], target);
        for (int leg = 0; leg < 2; leg++) begin
          if (xfer_cycle[w][leg] < 0 && late_writes[w].xfer_rdys_acked[leg] > 0) begin
            xfer_cycle[w][leg] = env.core_cycle;
            waiting_at_xfer[w][leg] = waiting_bursts(queued, leg);
          end
          if (data_cycle[w][leg] < 0 && late_writes[w].bursts_with_data[leg] > 0) begin
            data_cycle[w][leg] = env.core_cycle;
            $display("%0t: leg %s first DATA frame of write %0d %0.0f ns after its XFER_RDY", $realtime,
                     leg ? "B" : "A", late_writes[w].id, (data_cycle[w][leg] - xfer_cycle[w][leg]) *
                     env.core_period_ns);
          end
        end
        if (data_cycle[w][0] >= 0 && data_cycle[w][1] >= 0)
          break;
      end
      $display("%0t: write %0d to targets %0d and %0d on context %0d, %0d and %0d bursts waited at its XFER_RDYs",
               $realtime, late_writes[w].id, target, target + 4, late_context[w], waiting_at_xfer[w][0],
               waiting_at_xfer[w][1]);
      if (data_cycle[w][0] < 0 || data_cycle[w][1] < 0)
        break;
    end

    // each late burst must start within 3 us, with at least 100 bursts waiting at its XFER_RDY
    for (int w = 0; w < LATE; w++) begin
      if (late_writes[w] == null) begin
        env.error($sformatf("late write %0d was never offered", w));
        continue;
      end
      if (late_context[w] >= 0)
        residues[late_context[w] % 16] = 1;
      for (int leg = 0; leg < 2; leg++) begin
        real delay_ns = (data_cycle[w][leg] - xfer_cycle[w][leg]) * env.core_period_ns;
        if (xfer_cycle[w][leg] < 0 || data_cycle[w][leg] < 0) begin
          env.error($sformatf("write %0d (context %0d): leg %s has no XFER_RDY and DATA frame within 20 us",
                              late_writes[w].id, late_context[w], leg ? "B" : "A"));
          continue;
        end
        if (delay_ns > 3000)
          env.error($sformatf("write %0d (context %0d): leg %s DATA %0.0f ns after its XFER_RDY, not within 3 us",
                              late_writes[w].id, late_context[w], leg ? "B" : "A", delay_ns));
        else
          env.note_check("burst to free lanes within 3 us of its XFER_RDY");
        if (waiting_at_xfer[w][leg] < 100)
          env.error($sformatf("write %0d: leg %s XFER_RDY with only %0d bursts of 1 KiB waiting",
                              late_writes[w].id, leg ? "B" : "A", waiting_at_xfer[w][leg]));
        else
          env.note_check("XFER_RDY of a late write with 100 bursts waiting");
      end
    end
    if ($countones(residues) < 8)
      env.error($sformatf("late writes on only %0d values of context mod 16 (%016b)", $countones(residues),
                          residues));
    else
      $display("late writes on %0d values of context mod 16", $countones(residues));

    // let the queued writes finish
    everything = queued;
    everything.push_front(long_write);
    foreach (late_writes[w])
      if (late_writes[w] != null)
        everything.push_back(late_writes[w]);
    wait_sending(everything, int'(end_ns - $realtime), "300 us after the first write");
    $display("%0t: %0d writes completed", $realtime, completions);
    foreach (late_writes[w])
      if (late_writes[w] != null && late_writes[w].completed && late_writes[w].context_id != late_context[w])
        env.error($sformatf("write %0d completed on context %0d, its COMMAND frame named %0d", late_writes[w].id,
                            late_writes[w].context_id, late_context[w]));
  endtask

  task automatic test_released_contexts();
    bench_cmd writes[$];
    logic [31:0] doubles;
    int repeats;
    $display("CHECK: twelve 8 KiB writes asked for in opposite orders by the legs, each second read counted");
    set_prompt_targets();
    env.targets[1].leg = 1;
    for (int i = 0; i < 2; i++) begin
      env.targets[i].max_bursts = 12;
      env.targets[i].xfer_delay_ns = 0;
      env.targets[i].hold_xfer_commands = 24;
      env.targets[i].grant_interval_ns = 2010;
    end
    env.targets[1].lifo = 1;
    env.axi_latency_min = 10;
    set_timeouts(120, 120);

    // Keep each target's own OPENs on lanes 0 and 4. A target that opens on another lane while a burst waits for
    // staging there hands the next burst to that lane, and the waiting one can exhaust its OPEN retries.
    env.targets[0].open_lane = 0;
    env.targets[1].open_lane = 4;
    ring_read(0, 8'h07, doubles);

    // leg A asks for the writes in command order and leg B in reverse, one whole write each 2.01 us
    for (int i = 0; i < 12; i++) begin
      writes.push_back(env.new_cmd(0, 1, 8192));
      issue(writes[i]);
    end

    // the first write completes only when both legs have sent it, half way through the case
    wait_sending(writes, 100000, "100 us after the writes were offered");
    foreach (writes[i])
      if (writes[i].completed && writes[i].result.status == ST_GOOD)
        check_chunks_read(writes[i]);

    repeats = second_reads(writes[0].id);
    $display("%0d chunks read a second time", repeats);
    if (repeats == 0)
      env.error("the legs asked in opposite orders, but no chunk was read a second time");
    check_double_reads(writes[0].id, doubles);
  endtask

  // COMMAND frames that a target has received, which are all its frames but DATA
  function automatic int commands_at(int target);
    return env.targets[target].frames_received - env.targets[target].data_frames;
  endfunction

  task automatic test_ended_waiting_burst();
    localparam int WRITES = 24;
    localparam real ACK_HOLD_NS = 8000;
    target_model busy;
    bench_cmd writes[$];
    bench_cmd ended[$];
    bench_cmd fillers[$];
    bench_cmd reuses[$];
    bench_cmd c;
    bench_cmd reuse;
    target_cmd tc;
    bit waiting;
    int busy_lane;
    int met = 0;
    int unacked = 0;
    int pending;
    int waited;
    longint resume_cycle;
    real resume_ns;
    $display("CHECK: writes end by RESPONSE while their bursts wait for a busy lane, and new writes take their contexts");
    env.stop_on_error = 1;
    env.late_read_check = 1;
    set_prompt_targets();
    busy = env.targets[8];
    busy.max_bursts = WRITES;

    // Hold the read data, so that the first burst granted keeps its lane and every later one waits for it
    env.r_hold_from_ns = $realtime;
    env.r_hold_until_ns = 1.0e9;

    // Every write ends leg A by an early RESPONSE. One in three is later ended on leg B too, the others fill the
    // lane's turn and send their data.
    for (int i = 0; i < WRITES; i++) begin
      c = env.new_cmd(0, 8, 4 * env.rand_gen.range(1, 256));
      c.xfer_delay_ns = '{1.0e9, 1.0e9};
      c.response_after_ns[0] = 200;
      if (i % 3 == 1) begin
        c.no_late_data = 1;
        ended.push_back(c);
      end else
        fillers.push_back(c);
      writes.push_back(c);
      issue(c);
    end

    // wait for every leg B COMMAND frame and every leg A RESPONSE
    for (waited = 0; waited < 20000; waited += 100) begin
      #100;
      pending = 0;
      foreach (writes[k])
        if (!writes[k].command_received[1] || writes[k].response_acked_cycle[0] < 0)
          pending++;
      if (pending == 0)
        break;
    end
    if (pending > 0) begin
      env.error($sformatf("%0d of %0d writes without a leg B COMMAND frame and a leg A RESPONSE after 20 us", pending,
                          WRITES));
      return;
    end
    busy_lane = writes[0].command_lane[1];
    $display("%0t: %0d writes sent their COMMAND frames to target 8 on lane %0d and ended leg A", $realtime, WRITES,
             busy_lane);

    // Let target 8 ask for each write whole, in command order. Its own OPENs stay on the busy lane, because a
    // connection that it opened on another lane would make that lane the one its bursts wait for.
    busy.open_lane = busy_lane;
    foreach (writes[k]) begin
      tc = busy.find(16'(writes[k].context_id));
      if (tc == null) begin
        env.error($sformatf("write %0d: target 8 holds no command in context %0d", writes[k].id,
                            writes[k].context_id));
        return;
      end
      tc.ready_ns = $realtime;
    end
    for (waited = 0; waited < 10000; waited += 10) begin
      #10;
      pending = 0;
      foreach (writes[k])
        if (writes[k].xfer_rdys_acked[1] == 0)
          pending++;
      if (pending == 0)
        break;
    end
    if (pending > 0) begin
      env.error($sformatf("%0d of %0d leg B XFER_RDYs not ACKed after 10 us", pending, WRITES));
      return;
    end
    #300;
    foreach (writes[k])
      if (writes[k].bursts_with_data[1] > 0)
        env.error($sformatf("write %0d: DATA while the read data is held", writes[k].id));
    $display("%0t: %0d leg B XFER_RDYs accepted, write %0d holds lane %0d and the others wait for it", $realtime,
             WRITES, writes[0].id, busy_lane);

    // Hold the ACK on the other lanes of leg B for 8 us, so every new write's COMMAND frame stays un-ACKed
    // while the set ends and for some microseconds after the reads resume.
    for (int n = 4; n < 8; n++)
      if (n != busy_lane)
        env.lanes[n].ack_delay_ns = ACK_HOLD_NS;

    // End each write of the set by its leg B RESPONSE, then offer a new write, which takes the freed context
    // because every lower one is still in use. Its target asks for data only after the late ACK.
    foreach (ended[k]) begin
      tc = busy.find(16'(ended[k].context_id));
      if (tc == null) begin
        env.error($sformatf("write %0d: target 8 holds no command in context %0d", ended[k].id, ended[k].context_id));
        return;
      end
      waiting = ended[k].xfer_rdys_acked[1] > 0 && ended[k].bursts_with_data[1] == 0;
      tc.early_response_ns = $realtime;
      wait_completed(ended[k], 5000);
      if (!ended[k].completed)
        return;
      reuse = env.new_cmd(1, 9, 1024);
      reuse.xfer_delay_ns[1] = ACK_HOLD_NS + 1000;
      reuses.push_back(reuse);
      issue(reuse);
      for (waited = 0; !reuse.command_received[1] && waited < 5000; waited += 10)
        #10;
      if (!reuse.command_received[1]) begin
        env.error($sformatf("write %0d: no leg B COMMAND frame at target 9 within 5 us", reuse.id));
        return;
      end
      if (waiting && reuse.context_id == ended[k].context_id)
        met++;
      $display("%0t: write %0d ended in context %0d with its leg B burst %s, write %0d took context %0d", $realtime,
               ended[k].id, ended[k].context_id, waiting ? "waiting" : "not waiting", reuse.id, reuse.context_id);
    end

    // let the reads go, so the waiting bursts take the lane in turn
    resume_cycle = env.core_cycle;
    resume_ns = $realtime;
    env.r_hold_until_ns = $realtime;
    foreach (reuses[k])
      if (reuses[k].command_ack_cycle[1] > resume_cycle)
        unacked++;
    $display("%0t: reads resume, %0d of %0d new writes still wait for the ACK of their leg B COMMAND frame", $realtime,
             unacked, reuses.size());

    // wait for the filler bursts
    for (waited = 0; waited < 15000; waited += 10) begin
      #10;
      pending = 0;
      foreach (fillers[k])
        if (!fillers[k].data_done[1])
          pending++;
      if (pending == 0)
        break;
    end
    $display("%0t: %0d filler bursts sent %0.0f ns after the reads resumed, %0d not sent", $realtime,
             fillers.size() - pending, $realtime - resume_ns, pending);
    for (int n = 4; n < 8; n++)
      env.lanes[n].ack_delay_ns = 30;
    wait_all(30000);

    // every write of the set ended with its burst waiting, and the next write took its context
    $display("%0d of %0d writes ended with an accepted leg B burst waiting and had their context taken by a new write",
             met, ended.size());
    if (met != ended.size())
      env.error($sformatf("only %0d of %0d writes ended with their burst waiting and had their context taken next",
                          met, ended.size()));
    else
      env.note_check("new write in the context of a write ended with its burst waiting");

    // one COMMAND frame on each leg of every write
    foreach (env.targets[i]) begin
      int expected = i == 0 || i == 8 ? WRITES : i == 1 || i == 9 ? reuses.size() : 0;
      if (commands_at(i) != expected)
        env.error($sformatf("target %0d received %0d COMMAND frames, expected %0d", i, commands_at(i), expected));
      else if (expected > 0)
        env.note_check("one COMMAND frame on each leg");
    end

    // one DATA frame of at most 1 KiB for each filler, and none for the ended writes
    if (busy.data_frames != fillers.size())
      env.error($sformatf("target 8 received %0d DATA frames, expected %0d", busy.data_frames, fillers.size()));
    else
      env.note_check("no DATA for a leg that ended");
  endtask

  // Cycle in which the later of a write's two COMMAND frames was answered on the link, -1 while one is not
  function automatic longint command_answer_cycle(bench_cmd c, bit nak);
    longint latest = -1;
    for (int leg = 0; leg < 2; leg++) begin
      longint answered = nak ? c.command_nak_cycle[leg] : c.command_ack_cycle[leg];
      if (answered < 0)
        return -1;
      if (answered > latest)
        latest = answered;
    end
    return latest;
  endfunction

  // Offer writes of 4 bytes back to back, write i to targets t and 4 + t with t counting from first_target over
  // targets, so that every lane that they use reports a status every few tens of core_clk cycles. Each write must
  // complete within deadline_ticks of the later answer to its COMMAND frames, since a status that is lost leaves
  // its leg waiting for good. Contexts are released only once every write is taken, because the drain of each
  // release would otherwise space out the commands.
  task automatic flood(input int count, input int first_target, input int targets, input bit nak,
                       input int deadline_ticks, output bit passed);
    bench_cmd writes[$];
    logic [7:0] lanes = '0;
    longint answered;
    longint deadline;
    longint last_deadline;
    longint slowest = 0;
    longint first_taken;
    longint last_taken;
    int open;
    int late = 0;
    int waited;
    bit all_answered;
    passed = 0;
    for (int i = 0; i < count; i++) begin
      int target = first_target + i % targets;
      bench_cmd c = env.new_cmd(target, 4 + target, 4);
      c.release_held = 1;
      if (nak) begin
        c.fault[0] = FAULT_NAK_COMMAND;
        c.fault[1] = FAULT_NAK_COMMAND;
        c.expect_status(0, ST_NAK);
        c.expect_status(1, ST_NAK);
      end
      writes.push_back(c);
      issue(c);
    end
    $display("%0t: %0d writes offered back to back to targets %0d to %0d on leg A and %0d to %0d on leg B, COMMAND frames %s",
             $realtime, count, first_target, first_target + targets - 1, 4 + first_target,
             3 + first_target + targets, nak ? "NAKed" : "ACKed");

    // let firmware release contexts once every write is taken
    for (waited = 0; (issue_q.size() > 0 || cmd_valid) && waited < 20000; waited += 10)
      #10;
    foreach (writes[k])
      writes[k].release_held = 0;
    if (issue_q.size() > 0 || cmd_valid) begin
      env.error($sformatf("%0d of %0d writes not taken within 20 us", issue_q.size() + (cmd_valid ? 1 : 0), count));
      return;
    end
    first_taken = writes[0].taken_cycle;
    last_taken = writes[count - 1].taken_cycle;
    $display("%0t: all taken, one every %0.1f core_clk cycles", $realtime,
             real'(last_taken - first_taken) / real'(count - 1));

    // wait for every completion, or until the last deadline has passed
    for (waited = 0; waited < 20000; waited += 100) begin
      #100;
      open = 0;
      all_answered = 1;
      last_deadline = 0;
      foreach (writes[k]) begin
        answered = command_answer_cycle(writes[k], nak);
        if (!writes[k].completed)
          open++;
        if (answered < 0)
          all_answered = 0;
        else if (answered + 1024 * deadline_ticks > last_deadline)
          last_deadline = answered + 1024 * deadline_ticks;
      end
      if (open == 0 || all_answered && env.core_cycle > last_deadline)
        break;
    end

    // each write completed in time, with the statuses that its legs were due
    open = 0;
    foreach (writes[k]) begin
      bench_cmd c = writes[k];
      answered = command_answer_cycle(c, nak);
      for (int leg = 0; leg < 2; leg++)
        if (c.command_lane[leg] >= 0)
          lanes[c.command_lane[leg]] = 1'b1;
      deadline = answered + 1024 * deadline_ticks;
      if (answered < 0) begin
        open++;
        if (open <= 4)
          env.error($sformatf("write %0d (context %0d): COMMAND frames answered on legs A %0d, B %0d", c.id,
                              c.context_id, nak ? c.command_nak_cycle[0] >= 0 : c.command_ack_cycle[0] >= 0,
                              nak ? c.command_nak_cycle[1] >= 0 : c.command_ack_cycle[1] >= 0));
      end else if (!c.completed) begin
        open++;
        if (open <= 4)
          env.error($sformatf("write %0d (context %0d, lanes %0d and %0d): no completion %0d ticks after its COMMAND frames were %s",
                              c.id, c.context_id, c.command_lane[0], c.command_lane[1], deadline_ticks,
                              nak ? "NAKed" : "ACKed"));
      end else if (c.completed_cycle > deadline) begin
        late++;
        if (late <= 4)
          env.error($sformatf("write %0d: completion %0d core_clk cycles after its COMMAND frames were answered, over %0d ticks",
                              c.id, c.completed_cycle - answered, deadline_ticks));
      end else if (c.completed_cycle - answered > slowest)
        slowest = c.completed_cycle - answered;
    end
    if (open > 0 || late > 0) begin
      env.error($sformatf("%0d of %0d writes without a completion and %0d late, %0d ticks after their COMMAND frames were answered",
                          open, count, late, deadline_ticks));
      return;
    end
    $display("%0t: %0d writes completed, the slowest %0d core_clk cycles after its COMMAND frames were answered",
             $realtime, count, slowest);
    env.note_check("completion within its deadline under a flood of statuses");

    // the flood needs every lane of the target pairs
    if ($countones(lanes) != 2 * targets) begin
      env.error($sformatf("COMMAND frames on lanes %08b, not on %0d lanes", lanes, 2 * targets));
      return;
    end
    $display("COMMAND frames on lanes %08b", lanes);
    wait_all(20000);
    expect_register(0, 8'h06, 32'h0000_0100, "contexts returned after the flood");
    passed = 1;
  endtask

  task automatic test_status_flood();
    string sets = "eight,four";
    string names[$];
    bit passed = 1;
    void'($value$plusargs("flood_sets=%s", sets));
    split_tests(sets, names);
    $display("CHECK: COMMAND ACKs from all lanes at once, each leg then ended by an XFER_RDY timeout of one tick");
    set_prompt_targets();
    env.max_outstanding = 256;
    for (int i = 0; i < 8; i++) begin
      env.targets[i].leg = i < 4 ? 0 : 1;
      env.targets[i].silent_xfer = 1;
    end
    set_timeouts(1, 256);

    // A timeout of one tick ends the leg one to three ticks after the ACK is reported, and the report and the
    // completion may take one more tick, as in every timeout check of the bench.
    foreach (names[k]) begin
      if (!passed)
        break;
      if (names[k] == "eight")
        flood(200, 0, 4, 0, 4, passed);
      else if (names[k] == "four")
        flood(249, 2, 2, 0, 4, passed);
      else
        env.error($sformatf("unknown flood set %s", names[k]));
    end
  endtask

  task automatic test_nak_flood();
    bit passed;
    $display("CHECK: COMMAND NAKs from all lanes at once, each failing its leg with NAK");
    set_prompt_targets();
    env.max_outstanding = 256;
    for (int i = 0; i < 8; i++)
      env.targets[i].leg = i < 4 ? 0 : 1;

    // A NAK fails its leg at once, so a tick covers its report and the completion.
    flood(200, 0, 4, 1, 1, passed);
  endtask

  // Write X ends by its RESPONSEs while the NAK of its leg B's last DATA frame is held. Write Y then takes X's
  // context and its leg B asks for data on another lane. Only then does X's frame get its late status: a NAK when
  // nak is set, otherwise the lane's ACK/NAK timeout. Y must send its data, complete GOOD and free its context.
  task automatic late_frame_status(input bit nak, output bit passed);
    bench_cmd ended;
    bench_cmd next;
    target_model target = env.targets[8];
    real break_before;
    int lane;
    int waited;
    logic [31:0] contexts;
    passed = 0;
    $display("%0t: CHECK: a late %s of an ended write's last DATA frame, with the next write in its context",
             $realtime, nak ? "NAK" : "ACK_TIMEOUT");
    env.held_answer_ns = 1.0e18;
    target.data_lanes = '0;

    // leg A ends at once with CHECK CONDITION, leg B sends its data and its RESPONSE
    ended = env.new_cmd(0, 8, 1052);
    ended.xfer_delay_ns[0] = 1.0e9;
    ended.response_after_ns[0] = 200;
    ended.fault[1] = FAULT_HOLD_LAST_DATA;
    issue(ended);
    wait_completed(ended, 10000);
    if (!ended.completed)
      return;
    if ($countones(target.data_lanes) != 1) begin
      env.error($sformatf("write %0d: leg B DATA on lanes %08b, not on one lane", ended.id, target.data_lanes));
      return;
    end
    lane = $clog2(target.data_lanes);
    break_before = env.lane_break_ns[lane];
    $display("%0t: write %0d completed in context %0d, the NAK of its last DATA frame on lane %0d held", $realtime,
             ended.id, ended.context_id, lane);

    // write Y, whose context stays quarantined, if it is, until register 06 has been read
    next = env.new_cmd(1, 9, 8192);
    next.release_held = 1;
    issue(next);

    // hand X's frame its late status once Y's leg B has its XFER_RDY
    for (waited = 0; waited < 5000; waited += 10) begin
      #10;
      if (env.lane_break_ns[lane] != break_before)
        break;
      if (nak && next.xfer_rdys_acked[1] > 0) begin
        env.held_answer_ns = $realtime;
        break;
      end
    end

    // the late status must meet Y live in X's context
    if (next.xfer_rdys_acked[1] == 0) begin
      env.error($sformatf("write %0d: no leg B XFER_RDY before the late status of write %0d's frame", next.id,
                          ended.id));
      next.release_held = 0;
      return;
    end
    if (next.context_id != ended.context_id) begin
      env.error($sformatf("write %0d took context %0d, not context %0d of write %0d, which was the lowest free one",
                          next.id, next.context_id, ended.context_id, ended.id));
      next.release_held = 0;
      return;
    end
    if ((env.lane_break_ns[lane] != break_before) != !nak) begin
      env.error($sformatf("lane %0d: %s", lane, nak ? "ACK/NAK timeout before the held NAK went out" :
                          "no ACK/NAK timeout within 5 us"));
      next.release_held = 0;
      return;
    end
    $display("%0t: write %0d in context %0d has its leg B XFER_RDY on lane %0d, write %0d's frame gets its %s",
             $realtime, next.id, next.context_id, next.command_lane[1], ended.id, nak ? "NAK" : "ACK_TIMEOUT");

    // Y completes GOOD with all its data, and its context is free
    wait_completed(next, 20000);
    next.release_held = 0;
    if (!next.completed)
      return;
    if (!next.data_done[0] || !next.data_done[1])
      env.error($sformatf("write %0d: data sent on legs A %0d, B %0d", next.id, next.data_done[0], next.data_done[1]));
    #100;
    ring_read(0, 8'h06, contexts);
    if (contexts !== 32'h0000_0100)
      env.error($sformatf("register 06 is %08h after write %0d completed, so context %0d was not freed", contexts,
                          next.id, next.context_id));
    else
      env.note_check("context of the next write freed after a late status");
    wait_all(20000);
    $display("%0t: write %0d completed with leg statuses %0d and %0d", $realtime, next.id,
             next.result.leg_status[0], next.result.leg_status[1]);
    passed = 1;
  endtask

  task automatic test_late_ack_timeout();
    ring_request timeouts[8];
    bit passed;
    $display("CHECK: a late status of an ended write's frame changes nothing for the next write in its context");
    set_prompt_targets();
    env.targets[0].scsi_status = 8'h02;

    // connection timeout of 1,024 lane_clk cycles on every lane, leg timeouts of 40 ticks
    for (int n = 0; n < 8; n++)
      timeouts[n] = ring_post(n + 1, 8'h02, 1, 64);
    foreach (timeouts[n]) begin
      ring_wait(timeouts[n]);
      if (!timeouts[n].answered)
        env.error($sformatf("ring: no answer to a write of node %0d address 02", n + 1));
    end
    set_timeouts(40, 40);
    late_frame_status(0, passed);
    if (passed)
      late_frame_status(1, passed);
  endtask

  task automatic test_fresh_burst_kept();
    localparam real BOUND_NS = 3000;
    int queued_count = 250;
    int queued_bytes = 64;
    int late_count = 40;
    int gap_ns = 300;
    bench_cmd long_write;
    bench_cmd queued[$];
    bench_cmd late_writes[$];
    bench_cmd everything[$];
    ring_request idle_writes[2];
    longint xfer_cycle[2];
    longint data_cycle[2];
    int waiting[2];
    real delay_ns[2];
    real longest_ns[2] = '{0.0, 0.0};
    int busiest[2] = '{0, 0};
    int frames_before;
    int waited;
    int w;
    // Short waiting bursts make lane 4 take one every few hundred ns, and each take is a chance for the fault. Bursts
    // of 1 KiB (+queued_bytes=1024) meet it far more rarely.
    void'($value$plusargs("queued_writes=%d", queued_count));
    void'($value$plusargs("queued_bytes=%d", queued_bytes));
    void'($value$plusargs("late_writes=%d", late_count));
    void'($value$plusargs("late_gap_ns=%d", gap_ns));
    $display("CHECK: writes to free lanes start within %0.0f ns of their XFER_RDYs while bursts of %0d bytes wait for lanes 0 and 4",
             BOUND_NS, queued_bytes);
    set_prompt_targets();
    env.axi_latency_min = 10;
    env.max_outstanding = 256;
    for (int i = 4; i < 8; i++)
      env.targets[i].leg = 1;
    foreach (env.targets[i]) begin
      env.targets[i].xfer_delay_ns = 10;
      env.targets[i].resp_delay_ns = 10;
    end

    // Targets 0 and 4 grant every write whole, in command order, once all their COMMANDs are ACKed.
    env.targets[0].max_bursts = queued_count + 1;
    env.targets[4].max_bursts = queued_count + 1;
    env.targets[0].hold_xfer_commands = 2 * (queued_count + 1);
    env.targets[4].hold_xfer_commands = 2 * (queued_count + 1);
    set_timeouts(4000, 4000);

    // Keep the connections of lanes 0 and 4 open between bursts, so that each lane takes the next waiting burst as
    // soon as it has passed the last one on. Every take is a chance for the fault, where a burst for a free lane that
    // is offered just then goes back among the waiting ones.
    idle_writes[0] = ring_post(1, 8'h03, 1, 60000);
    idle_writes[1] = ring_post(5, 8'h03, 1, 60000);
    foreach (idle_writes[i]) begin
      ring_wait(idle_writes[i]);
      if (!idle_writes[i].answered)
        env.error($sformatf("ring: no answer to a write of node %0d address 03", 4 * i + 1));
    end

    // a 32 KiB write and the short writes, all to targets 0 and 4
    long_write = env.new_cmd(0, 4, 32768);
    issue(long_write);
    for (int i = 0; i < queued_count; i++) begin
      queued.push_back(env.new_cmd(0, 4, queued_bytes));
      issue(queued[i]);
    end

    // wait for 100 bursts to wait on each leg
    for (waited = 0; waited < 40000; waited += 100) begin
      #100;
      if (waiting_bursts(queued, 0) >= 100 && waiting_bursts(queued, 1) >= 100)
        break;
    end
    if (waiting_bursts(queued, 0) < 100 || waiting_bursts(queued, 1) < 100) begin
      env.error($sformatf("only %0d and %0d bursts wait on legs A and B 40 us after the first write",
                          waiting_bursts(queued, 0), waiting_bursts(queued, 1)));
      return;
    end
    $display("%0t: %0d and %0d bursts wait for lanes 0 and 4", $realtime, waiting_bursts(queued, 0),
             waiting_bursts(queued, 1));
    frames_before = env.targets[4].data_frames;

    // 4 KiB writes to targets 1 to 3 and 5 to 7 in turn, each offered 100 ns to gap_ns after the previous one's
    // DATA started, while ten or more bursts wait on each leg
    for (w = 0; w < late_count && waiting_bursts(queued, 0) >= 10 && waiting_bursts(queued, 1) >= 10; w++) begin
      late_writes.push_back(env.new_cmd(1 + w % 3, 5 + w % 3, 4096));
      issue(late_writes[w]);
      xfer_cycle = '{-1, -1};
      data_cycle = '{-1, -1};
      waiting = '{-1, -1};
      for (waited = 0; waited < 20000 && (data_cycle[0] < 0 || data_cycle[1] < 0); waited += 10) begin
        #10;
        for (int leg = 0; leg < 2; leg++) begin
          if (xfer_cycle[leg] < 0 && late_writes[w].xfer_rdys_acked[leg] > 0) begin
            xfer_cycle[leg] = env.core_cycle;
            waiting[leg] = waiting_bursts(queued, leg);
          end
          if (data_cycle[leg] < 0 && late_writes[w].bursts_with_data[leg] > 0)
            data_cycle[leg] = env.core_cycle;
        end
      end
      if (data_cycle[0] < 0 || data_cycle[1] < 0) begin
        env.error($sformatf("write %0d: no XFER_RDY and DATA frame on both legs within 20 us", late_writes[w].id));
        return;
      end

      // With nothing waiting, the first DATA frame reaches the target 1.0 to 1.2 us after the XFER_RDY's ACK. The
      // waiting burst may hold the fresh one for 64 cycles, and staging is full of the waiting bursts' chunks, which
      // free only as lanes 0 and 4 send them, and the fetch may serve other contexts first, so the bound allows
      // 1.8 us more. A fresh burst sent back among the waiting ones loses a round of them.
      for (int leg = 0; leg < 2; leg++) begin
        delay_ns[leg] = (data_cycle[leg] - xfer_cycle[leg]) * env.core_period_ns;
        if (delay_ns[leg] > longest_ns[leg]) begin
          longest_ns[leg] = delay_ns[leg];
          busiest[leg] = waiting[leg];
        end
        if (delay_ns[leg] > BOUND_NS)
          env.error($sformatf("write %0d (context %0d): leg %s DATA %0.0f ns after its XFER_RDY, with %0d bursts waiting, not within %0.0f ns",
                              late_writes[w].id, late_writes[w].context_id, leg ? "B" : "A", delay_ns[leg],
                              waiting[leg], BOUND_NS));
        else
          env.note_check("burst to a free lane within its bound of its XFER_RDY");
      end
      $display("%0t: write %0d in context %0d, first DATA %0.0f and %0.0f ns after its XFER_RDYs, %0d and %0d bursts waiting",
               $realtime, late_writes[w].id, late_writes[w].context_id, delay_ns[0], delay_ns[1], waiting[0],
               waiting[1]);
      #(env.rand_gen.range(100, gap_ns));
    end
    $display("%0t: %0d late writes, lane 4 took %0d bursts meanwhile", $realtime, w,
             env.targets[4].data_frames - frames_before);
    for (int leg = 0; leg < 2; leg++)
      $display("leg %s: longest wait for a first DATA frame %0.0f ns, with %0d bursts waiting", leg ? "B" : "A",
               longest_ns[leg], busiest[leg]);
    if (w < 10)
      env.error($sformatf("only %0d late writes while ten or more bursts waited on each leg", w));

    // let the queued writes finish
    everything = queued;
    everything.push_front(long_write);
    foreach (late_writes[k])
      everything.push_back(late_writes[k]);
    wait_sending(everything, 100000, "100 us after the last late write");
  endtask

  // Write X sends one burst on each leg, on the lane that took its COMMAND frame. The target NAKs DATA frame
  // frame[leg] of it and ACKs the others, or leaves that frame and every later one of the connection unanswered. The
  // ACKs leave 1 us late, so several frames of the burst await an answer while the lane takes the frames of the writes
  // behind: write W, offered with X, whose COMMAND frame goes ahead and whose burst follows, and write Y, offered once
  // X's burst has started, whose COMMAND frame follows that burst. The lane's BREAK at the timeout also ends Y's
  // COMMAND frames, which their targets never answer, so W is offered only with a NAK.
  task automatic burst_frame_round(input int bytes, input bit nak, input int frame[2], output bit passed);
    bench_cmd failed;
    bench_cmd queued = null;
    bench_cmd trailing;
    bench_cmd round[$];
    int quarantined = 0;
    int waited;
    logic [31:0] contexts;
    passed = 0;
    $display("%0t: CHECK: %s of DATA frames %0d and %0d of %0d-frame bursts on legs A and B, with writes behind on their lanes",
             $realtime, nak ? "NAK" : "no answer", frame[0], frame[1], bytes / 1024);
    env.targets[0].data_lanes = '0;
    env.targets[8].data_lanes = '0;
    env.awaiting_ack_max = '{default: 0};

    // offer write X with its faults, and write W in a NAK round
    failed = env.new_cmd(0, 8, bytes);
    for (int leg = 0; leg < 2; leg++) begin
      failed.fault[leg] = nak ? FAULT_NAK_DATA : FAULT_NO_ACK_DATA;
      failed.fault_frame[leg] = frame[leg];
      failed.expect_status(leg, nak ? ST_NAK : ST_ACK_TIMEOUT);
    end
    failed.release_held = 1;
    round.push_back(failed);
    issue(failed);
    if (nak) begin
      queued = env.new_cmd(0, 8, 2048);
      round.push_back(queued);
      issue(queued);
    end

    // offer write Y once the first DATA frame of X has reached both targets
    for (waited = 0; waited < 10000 && (failed.bursts_with_data[0] == 0 || failed.bursts_with_data[1] == 0); waited += 10)
      #10;
    if (failed.bursts_with_data[0] == 0 || failed.bursts_with_data[1] == 0) begin
      env.error($sformatf("write %0d: DATA on legs A %0d, B %0d within 10 us", failed.id, failed.bursts_with_data[0],
                          failed.bursts_with_data[1]));
      return;
    end
    trailing = env.new_cmd(0, 8, 1024);
    if (!nak) begin
      for (int leg = 0; leg < 2; leg++) begin
        trailing.fault[leg] = FAULT_NO_ACK_COMMAND;
        trailing.expect_status(leg, ST_ACK_TIMEOUT);
      end
      trailing.release_held = 1;
    end
    round.push_back(trailing);
    issue(trailing);

    // wait for each write of the round and its leg statuses
    foreach (round[k]) begin
      wait_completed(round[k], 30000);
      if (!round[k].completed) begin
        foreach (round[j])
          round[j].release_held = 0;
        return;
      end
      $display("%0t: write %0d in context %0d completed with leg statuses %0d and %0d", $realtime, round[k].id,
               round[k].context_id, round[k].result.leg_status[0], round[k].result.leg_status[1]);
    end

    // check that the writes behind used the lanes of X's bursts, with three or more frames awaiting answers
    for (int leg = 0; leg < 2; leg++) begin
      logic [7:0] lanes = env.targets[8 * leg].data_lanes;
      int lane = failed.command_lane[leg];
      if (lanes != 8'(1 << lane) || trailing.command_lane[leg] != lane || queued != null && queued.command_lane[leg] != lane)
        env.error($sformatf("leg %s: write %0d has its COMMAND on lane %0d and DATA on lanes %08b, write %0d its COMMAND on lane %0d, write %0d on lane %0d",
                            leg ? "B" : "A", failed.id, lane, lanes, trailing.id, trailing.command_lane[leg],
                            queued == null ? -1 : queued.id, queued == null ? -1 : queued.command_lane[leg]));
      else
        env.note_check("writes behind a burst on its lane");
      if (env.awaiting_ack_max[lane] < 3)
        env.error($sformatf("lane %0d: at most %0d frames awaited an answer, not three or more", lane,
                            env.awaiting_ack_max[lane]));
    end

    // check that the failed writes stay quarantined and the others are freed
    #200;
    foreach (round[k])
      if (round[k].release_held)
        quarantined++;
    ring_read(0, 8'h06, contexts);
    if (contexts !== {7'h0, 9'(quarantined), 7'h0, 9'(256 - quarantined)})
      env.error($sformatf("register 06 is %08h after the round, expected %0d quarantined and %0d free", contexts,
                          quarantined, 256 - quarantined));
    else
      env.note_check("contexts freed or quarantined after a failed burst");
    foreach (round[k])
      round[k].release_held = 0;
    wait_all(30000);
    expect_register(0, 8'h06, 32'h0000_0100, "contexts returned after the round");
    passed = env.errors == 0;
  endtask

  task automatic test_burst_frame_status();
    int frames[2];
    ring_request timeouts[8];
    bit passed;
    $display("CHECK: a NAK or ACK/NAK timeout of a later DATA frame of a burst fails its leg, with writes behind it on the lane");
    set_prompt_targets();
    env.targets[0].max_bursts = 8;
    env.targets[8].max_bursts = 8;
    foreach (env.lanes[n])
      env.lanes[n].ack_delay_ns = 1000;

    // set a connection timeout of 2,048 lane_clk cycles, above the late ACKs, and leg timeouts of 12 ticks
    for (int n = 0; n < 8; n++)
      timeouts[n] = ring_post(n + 1, 8'h02, 1, 128);
    foreach (timeouts[n]) begin
      ring_wait(timeouts[n]);
      if (!timeouts[n].answered)
        env.error($sformatf("ring: no answer to a write of node %0d address 02", n + 1));
    end
    set_timeouts(12, 12);

    // fault last and middle frames, first with NAKs and then with no answer
    frames = '{8, 4};
    burst_frame_round(8192, 1, frames, passed);
    frames = '{2, 3};
    if (passed)
      burst_frame_round(3072, 1, frames, passed);
    frames = '{5, 6};
    if (passed)
      burst_frame_round(6144, 0, frames, passed);
    frames = '{3, 2};
    if (passed)
      burst_frame_round(3072, 0, frames, passed);
  endtask

  // A lane's status queue keeps eight runs in turn. Each round takes three runs on the lane (the burst write's COMMAND
  // frame, the refused write's COMMAND frame and the burst), and three is odd, so eight rounds in a row place the burst
  // at every queue position.
  task automatic burst_position_round(input int pair, input int round, input bit nak, output bit passed);
    bench_cmd burst;
    bench_cmd refused;
    int frame = nak ? 3 : 2;
    passed = 0;
    env.targets[pair].data_lanes = '0;
    env.targets[8 + pair].data_lanes = '0;
    env.awaiting_ack_max = '{default: 0};

    // offer the burst write and the refused write together
    burst = env.new_cmd(pair, 8 + pair, 3072);
    for (int leg = 0; leg < 2; leg++) begin
      burst.fault[leg] = nak ? FAULT_NAK_DATA : FAULT_NO_ACK_DATA;
      burst.fault_frame[leg] = frame;
      burst.expect_status(leg, nak ? ST_NAK : ST_ACK_TIMEOUT);
    end
    refused = env.new_cmd(pair, 8 + pair, 1024);
    for (int leg = 0; leg < 2; leg++) begin
      refused.fault[leg] = FAULT_NAK_COMMAND;
      refused.expect_status(leg, ST_NAK);
    end
    issue(burst);
    issue(refused);
    wait_completed(burst, 30000);
    wait_completed(refused, 30000);
    if (!burst.completed || !refused.completed)
      return;

    // check the lanes and the frames awaiting an answer
    for (int leg = 0; leg < 2; leg++) begin
      int lane = 4 * leg + pair;
      logic [7:0] lanes = env.targets[8 * leg + pair].data_lanes;
      if (burst.command_lane[leg] != lane || refused.command_lane[leg] != lane || lanes != 8'(1 << lane))
        env.error($sformatf("lane %0d round %0d: write %0d has its COMMAND on lane %0d and DATA on lanes %08b, write %0d its COMMAND on lane %0d",
                            lane, round, burst.id, burst.command_lane[leg], lanes, refused.id,
                            refused.command_lane[leg]));
      else
        env.note_check("burst and refused write on one lane");
      if (env.awaiting_ack_max[lane] < 2)
        env.error($sformatf("lane %0d round %0d: at most %0d frames awaited an answer", lane, round,
                            env.awaiting_ack_max[lane]));
    end
    wait_all(30000);
    passed = env.errors == 0;
  endtask

  task automatic test_burst_queue_position();
    ring_request timeouts[8];
    bit passed = 1;
    $display("CHECK: a NAK or ACK/NAK timeout of a later DATA frame fails its leg at every status queue position of every lane");
    set_prompt_targets();
    foreach (env.lanes[n])
      env.lanes[n].ack_delay_ns = 1000;

    // set a connection timeout of 2,048 lane_clk cycles, above the late ACKs, and leg timeouts of 12 ticks
    for (int n = 0; n < 8; n++)
      timeouts[n] = ring_post(n + 1, 8'h02, 1, 128);
    foreach (timeouts[n]) begin
      ring_wait(timeouts[n]);
      if (!timeouts[n].answered)
        env.error($sformatf("ring: no answer to a write of node %0d address 02", n + 1));
    end
    set_timeouts(12, 12);

    // run on each pair of lanes eight rounds with the last frame NAKed, then eight with the middle one unanswered
    for (int pair = 0; pair < 4 && passed; pair++) begin
      set_links(8'(8'h11 << pair));
      for (int pass = 0; pass < 2 && passed; pass++) begin
        $display("%0t: lanes %0d and %0d, eight rounds of 3-frame bursts with %s", $realtime, pair, 4 + pair,
                 pass ? "frame 2 unanswered" : "frame 3 NAKed");
        for (int round = 0; round < 8 && passed; round++)
          burst_position_round(pair, round, !pass, passed);
      end
    end
    set_links(8'hFF);
    expect_register(0, 8'h06, 32'h0000_0100, "contexts returned after the rounds");
  endtask

  // run control

  // List what is still open when a run stops early
  function automatic void dump_outstanding();
    foreach (env.cmds[i])
      if (env.cmds[i].taken && !env.cmds[i].completed && !env.cmds[i].lost)
        $display("open: write %0d context %0d targets %0d/%0d bytes %0d data done %0d/%0d", env.cmds[i].id,
                 env.cmds[i].context_id, env.cmds[i].target_a, env.cmds[i].target_b, env.cmds[i].count,
                 env.cmds[i].data_done[0], env.cmds[i].data_done[1]);
  endfunction

  // Each run's limit is about one and a half times its passing length, so a hung design ends early
  function automatic real watchdog_ns(string test);
    case (test)
      "workload":      return 35000;
      "rate12":        return 30000;
      "rejects":       return 25000;
      "nak_timeout":   return 35000;
      "crossed":       return 50000;
      "lost_target":   return 50000;
      "single_lane":   return 50000;
      "backpressure":  return 30000;
      "resets":        return 60000;
      "axi_error":     return 20000;
      "late_response": return 40000;
      "burst_cut":     return 25000;
      "target_table":  return 15000;
      "long_frames":   return 30000;
      "connected_target": return 15000;
      "ended_leg":     return 60000;
      "credit_stall":  return 110000;
      "held_xfer_rdys": return 45000;
      "dropped_marks": return 25000;
      "lost_link_burst": return 30000;
      "busy_target_intake": return 50000;
      "parked_burst_bound": return 40000;
      "parked_burst_groups": return 115000;
      "busy_target_bursts": return 90000;
      "busy_target_queue": return 250000;
      "busy_target_contexts": return 330000;
      "released_contexts": return 115000;
      "ended_waiting_burst": return 35000;
      "status_flood":  return 40000;
      "nak_flood":     return 20000;
      "late_ack_timeout": return 25000;
      "fresh_burst_kept": return 200000;
      "burst_frame_status": return 55000;
      "burst_queue_position": return 450000;
      default:         return 400000;
    endcase
  endfunction

  // Split +test=first,second into the tests that one run takes in turn
  function automatic void split_tests(string list, ref string tests[$]);
    int start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin : watchdog
    string list;
    string tests[$];
    real limit_ns;
    list = "workload";
    limit_ns = 0;
    void'($value$plusargs("test=%s", list));
    split_tests(list, tests);
    foreach (tests[k])
      limit_ns += watchdog_ns(tests[k]);
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    $display("ERROR %0t: watchdog, the run did not finish", $realtime);
    dump_outstanding();
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : stall_watch
    while (env == null)
      #1;
    forever begin
      #5000;
      if (env.outstanding() > 0 && env.core_cycle - last_progress_cycle > 30000) begin
        $display("ERROR %0t: no command taken or completed for 30,000 core_clk cycles", $realtime);
        dump_outstanding();
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // A test that sets stop_on_error ends the run at its first error, unless +keep_going asks for the rest
  initial begin : error_stop
    bit keep_going;
    keep_going = $test$plusargs("keep_going");
    while (env == null)
      #1;
    forever begin
      #100;
      if (env.stop_on_error && env.errors > 0 && !keep_going) begin
        $display("ERROR %0t: the run stops at its first error", $realtime);
        dump_outstanding();
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Hold every reset pin low while the link models drop what they hold, then empty the firmware's queues
  task automatic power_down();
    rst_core_n = 0;
    rst_ring_n = 0;
    for (int n = 0; n < 8; n++) begin
      phy_rst_tx_n[n] = 0;
      phy_rst_rx_n[n] = 0;
      phy_link_up[n] = 1;
    end
    #50;

    // withdraw a command that the last test left offered
    cmd_valid = 0;
    cmd_taken = 0;
    issue_q.delete();
    release_q.delete();
    ring_queue.delete();
    ring_sent.delete();
    power_on_reads.delete();
    completions = 0;
    lane_reset_completions = 0;
    hold_for_release = 0;
    release_pending = 0;
    next_context = -1;
  endtask

  // Fresh models for one test, carrying the cycle count over from the test before
  task automatic start_test(string test);
    longint cycle = env == null ? 0 : env.core_cycle;
    env = new(seed, test);
    env.core_cycle = cycle;
    env.trace = $test$plusargs("trace");
    void'($value$plusargs("break_answer=%d", env.break_check));
    env.core_period_ns = core_period_ns;
    env.drive_ns = 0.1 * core_period_ns;
    env.sample_ns = 0.75 * core_period_ns;
    attach_targets();
    $display("test %s, seed %0d, core_clk period %0.3f ns", test, seed, core_period_ns);
    if (!env.break_check)
      $display("note: +break_answer=0, so the far side sends no BREAK of its own to test the lane's answer");

    if (known_answer_check() != 0)
      env.error("CRC or scrambler known answers do not match");
    else
      $display("CRC %08h %08h and scrambler %08h %08h %08h match their known answers",
               KAT_CRC_ZERO, KAT_CRC_PAIR, KAT_KEY0, KAT_KEY1, KAT_KEY2);

    for (int n = 0; n < 8; n++)
      phy_rate_24g[n] = test != "rate12";
    power_on();
    wait_lanes_ready();
  endtask

  task automatic run_test(string test);
    case (test)
      "workload":         test_workload();
      "rate12":           test_rate12();
      "rejects":          test_rejects();
      "nak_timeout":      test_nak_timeout();
      "crossed":          test_crossed();
      "lost_target":      test_lost_target();
      "single_lane":      test_single_lane();
      "backpressure":     test_backpressure();
      "resets":           test_resets();
      "axi_error":        test_axi_error();
      "late_response":    test_late_response();
      "burst_cut":        test_burst_cut();
      "target_table":     test_target_table();
      "long_frames":      test_long_frames();
      "connected_target": test_connected_target();
      "ended_leg":        test_ended_leg();
      "credit_stall":     test_credit_stall();
      "held_xfer_rdys":   test_held_xfer_rdys();
      "dropped_marks":    test_dropped_marks();
      "lost_link_burst":  test_lost_link_burst();
      "busy_target_intake": test_busy_target_intake();
      "parked_burst_bound": test_parked_burst_bound();
      "parked_burst_groups": test_parked_burst_groups();
      "busy_target_bursts": test_busy_target_bursts();
      "busy_target_queue": test_busy_target_queue();
      "busy_target_contexts": test_busy_target_contexts();
      "released_contexts": test_released_contexts();
      "ended_waiting_burst": test_ended_waiting_burst();
      "status_flood":     test_status_flood();
      "nak_flood":        test_nak_flood();
      "late_ack_timeout": test_late_ack_timeout();
      "fresh_burst_kept": test_fresh_burst_kept();
      "burst_frame_status": test_burst_frame_status();
      "burst_queue_position": test_burst_queue_position();
      default:            env.error($sformatf("unknown test %s", test));
    endcase

    check_contexts_returned();
    $display("far side answered %0d BREAKs of the lanes and sent %0d of its own", env.breaks_answered.sum(),
             env.breaks_sent.sum());
    foreach (env.checks_run[name])
      $display("checked %s: %0d times", name, env.checks_run[name]);
    $display("%0t: %0d writes, %0d completions, %0d errors", $realtime, env.cmds.size(), completions, env.errors);
  endtask

  initial begin : main
    string tests[$];
    int errors;
    errors = 0;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    split_tests(test_name, tests);
    foreach (tests[k]) begin
      if (k > 0) begin
        power_down();
        errors += env.errors;
      end
      start_test(tests[k]);
      run_test(tests[k]);
    end
    errors += env.errors;
    if (errors > 0) begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
