// Sataran-SME rate-switch testbench

module rate_switch_tb;

  import sme_ref_pkg::*;
  import sme_tb_pkg::*;

  localparam longint MIN_PULSE_PS = 833;
  localparam longint MAX_PAUSE_PS = 17 * 3333;
  localparam int     MODE_24G = 0;
  localparam int     MODE_12G = 1;
  localparam int     MODE_SWITCH = 2;
  localparam int     MODE_START = 3;

  // clocks
  logic core_clk = 0;
  logic tx24_clk = 0;
  logic tx12_clk = 0;
  logic ring_clk = 0;

  initial
    forever begin
      #0.476 core_clk = 1;
      #0.476 core_clk = 0;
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
    .core_clk      (core_clk),
    .tx24_clk      (tx24_clk),
    .tx12_clk      (tx12_clk),
    .ring_clk      (ring_clk),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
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

  // lane_clk of every rate mux, by hierarchy
  logic [7:0] lane_clk;

`ifdef RATE_SWITCH_PROBE_INCLUDE
  `include "rate_switch_probe.svh"
`else
  assign lane_clk[0] = dut.u_lane0.lane_clk;
  assign lane_clk[1] = dut.u_lane1.lane_clk;
  assign lane_clk[2] = dut.u_lane2.lane_clk;
  assign lane_clk[3] = dut.u_lane3.lane_clk;
  assign lane_clk[4] = dut.u_lane4.lane_clk;
  assign lane_clk[5] = dut.u_lane5.lane_clk;
  assign lane_clk[6] = dut.u_lane6.lane_clk;
  assign lane_clk[7] = dut.u_lane7.lane_clk;
`endif

  // pulse figures, indexed [lane][mode][level]
  longint last_edge_ps[8] = '{default: 0};
  logic   last_level[8];
  longint shortest_ps[8][4][2];
  longint pulses[8][4];
  longint longest_pause_ps[8] = '{default: 0};
  longint latest_high_ps[8] = '{default: 0};
  bit     switching[8] = '{default: 0};
  bit     exposed[8] = '{default: 0};
  int     short_pulses = 0;
  longint judged_from_ps[8] = '{default: -1};
  longint unjudged_pulses[8] = '{default: 0};
  longint unjudged_shortest_ps[8] = '{default: -1};

  initial
    for (int n = 0; n < 8; n++) begin
      last_edge_ps[n] = -1;
      last_level[n] = 1'bx;
      for (int m = 0; m < 4; m++) begin
        shortest_ps[n][m][0] = -1;
        shortest_ps[n][m][1] = -1;
        pulses[n][m] = 0;
      end
    end

  // Measure the pulse that this edge of lane_clk ends
  function automatic void lane_clk_edge(int n, logic level, real now_ns);
    longint now = longint'(now_ns * 1000.0);
    longint width = now - last_edge_ps[n];
    int mode = env == null || !env.powered_up ? MODE_START :
               switching[n] ? MODE_SWITCH : phy_rate_24g[n] ? MODE_24G : MODE_12G;
    int ended = level === 1'b1 ? 0 : 1;
    bit judged = judged_from_ps[n] >= 0 && now > judged_from_ps[n];
    if (level !== 1'b0 && level !== 1'b1) begin
      if (env != null && env.powered_up)
        env.error($sformatf("lane %0d: lane_clk is %b", n, level));
      last_level[n] = 1'bx;
      return;
    end
    if (last_level[n] === (level ^ 1'b1) && last_edge_ps[n] >= 0 && !judged) begin
      unjudged_pulses[n]++;
      if (unjudged_shortest_ps[n] < 0 || width < unjudged_shortest_ps[n])
        unjudged_shortest_ps[n] = width;
    end else if (last_level[n] === (level ^ 1'b1) && last_edge_ps[n] >= 0) begin
      pulses[n][mode]++;
      if (shortest_ps[n][mode][ended] < 0 || width < shortest_ps[n][mode][ended])
        shortest_ps[n][mode][ended] = width;
      if (ended == 1)
        latest_high_ps[n] = width;
      if (mode == MODE_SWITCH && ended == 0 && width > longest_pause_ps[n])
        longest_pause_ps[n] = width;
      if (width < MIN_PULSE_PS) begin
        short_pulses++;
        if (env != null)
          env.error($sformatf("lane %0d: lane_clk %s pulse of %0d ps", n, ended ? "high" : "low", width));
        else
          $display("ERROR %0t: lane %0d: lane_clk %s pulse of %0d ps", $realtime, n, ended ? "high" : "low", width);
      end
    end
    last_level[n] = level;
    last_edge_ps[n] = now;
  endfunction

  // Judge each lane's pulses once both legs have had three edges since its transmit reset first fell. The enables may
  // start at any value and reach their reset only then, so shorter pulses before that point are allowed.
  bit     reset_fell[8] = '{default: 0};
  int     leg_edges[8][2] = '{default: '{default: 0}};
  longint leg_third_ps[8][2] = '{default: '{default: -1}};

  function automatic void leg_clock_edge(int leg, real now_ns);
    for (int n = 0; n < 8; n++) begin
      if (!reset_fell[n] || leg_edges[n][leg] >= 3)
        continue;
      leg_edges[n][leg]++;
      if (leg_edges[n][leg] == 3)
        leg_third_ps[n][leg] = longint'(now_ns * 1000.0);
      if (leg_third_ps[n][0] >= 0 && leg_third_ps[n][1] >= 0) begin
        judged_from_ps[n] = leg_third_ps[n][0] > leg_third_ps[n][1] ? leg_third_ps[n][0] : leg_third_ps[n][1];
        $display("%0t: lane %0d: lane_clk pulses judged from %0d ps", $realtime, n, judged_from_ps[n]);
      end
    end
  endfunction

  for (genvar n = 0; n < 8; n++) begin : g_judged
    always @(negedge phy_rst_tx_n[n])
      reset_fell[n] = 1;
  end

  always @(posedge tx24_clk)
    leg_clock_edge(0, $realtime);

  always @(posedge tx12_clk)
    leg_clock_edge(1, $realtime);

  // Pass the time in from the process, because Verilator truncates $realtime to whole nanoseconds inside a function
  for (genvar n = 0; n < 8; n++) begin : g_pulse
    always @(lane_clk[n])
      lane_clk_edge(n, lane_clk[n], $realtime);
  end

  // wire monitors, decoding SSP frames in both directions of every lane (index 2 * lane + to_target)
  bit          in_frame[16] = '{default: 0};
  bit          address_frame[16] = '{default: 0};
  bit          header_seen[16] = '{default: 0};
  logic [31:0] frame_words[16][$];
  bench_cmd    context_write[256];
  logic [7:0]  wire_lanes[int];
  logic [7:0]  exposed_lanes[int];
  int          data_frames[8] = '{default: 0};
  int          data_frames_phase[8] = '{default: 0};
  int          frames_seen[8] = '{default: 0};
  int          next_offset[int];
  int          order_checked = 0;
  int          switching_gaps = 0;
  bit          gap_legs[int];

  function automatic void note_use(bench_cmd c, int lane);
    int key;
    if (c == null)
      return;
    key = 2 * c.id + (lane < 4 ? 0 : 1);
    if (!wire_lanes.exists(key))
      wire_lanes[key] = 0;
    wire_lanes[key][lane] = 1'b1;
  endfunction

  // Attribute a frame to its write once its header, and a COMMAND's LBA, has passed
  function automatic void frame_header(int lane, bit to_target, word_q_t raw);
    word_q_t plain = descramble(raw);
    logic [7:0] ftype = plain[0][31:24];
    logic [7:0] context_id = plain[4][23:16];
    if (to_target && ftype == FT_COMMAND && env.by_lba.exists(int'(plain[6])))
      context_write[context_id] = env.by_lba[int'(plain[6])];
    if (!to_target && ftype == FT_XFER_RDY)
      next_offset[int'(plain[4])] = int'(plain[6]);
    if (to_target && ftype == FT_DATA)
      check_order(lane, context_write[context_id], int'(plain[4]), int'(plain[5]));
    note_use(context_write[context_id], lane);
  endfunction

  // Check that each DATA frame starts where the previous one of its burst ended
  function automatic void check_order(int lane, bench_cmd c, int key, int offset);
    int leg = lane < 4 ? 0 : 1;
    target_cmd tc;
    if (!next_offset.exists(key))
      return;
    order_checked++;
    if (offset == next_offset[key])
      return;
    if (!exposed[lane] || c == null) begin
      env.error($sformatf("lane %0d: DATA at offset %0d of tag %08h, expected %0d", lane, offset, key,
                          next_offset[key]));
      return;
    end

    // Let the target drop the rest of a burst that a switching lane cut, and require the leg to fail
    switching_gaps++;
    gap_legs[2 * c.id + leg] = 1;
    $display("%0t: lane %0d, switching, sent DATA at offset %0d of write %0d where %0d was due", $realtime,
             lane, offset, c.id, next_offset[key]);
    tc = env.targets[leg == 0 ? c.target_a : c.target_b].find(16'(key >> 16));
    if (tc != null)
      tc.failed = 1;
  endfunction

  function automatic void frame_end(int lane, bit to_target, word_q_t raw);
    word_q_t plain = descramble(raw);
    if (plain.size() < 7 || !crc_good(plain))
      return;
    frames_seen[lane]++;
    if (to_target && plain[0][31:24] == FT_DATA) begin
      data_frames[lane]++;
      data_frames_phase[lane]++;
      next_offset[int'(plain[4])] = int'(plain[5]) + 4 * (plain.size() - 7);
    end
  endfunction

  function automatic void decode(int lane, bit to_target, logic [35:0] dw);
    int d = 2 * lane + int'(to_target);
    logic [23:0] code = dw[23:0];
    word_q_t raw;
    if (env == null || ^dw === 1'bx)
      return;
    if (is_prim(dw) && code == P_ALIGN)
      return;
    if (is_data(dw)) begin
      if (!in_frame[d])
        return;
      frame_words[d].push_back(dw[31:0]);
      if (!address_frame[d] && !header_seen[d] && frame_words[d].size() == 7) begin
        header_seen[d] = 1;
        foreach (frame_words[d][i])
          raw.push_back(frame_words[d][i]);
        frame_header(lane, to_target, raw);
      end
      if (frame_words[d].size() > 300)
        in_frame[d] = 0;
      return;
    end
    if (in_frame[d] && !address_frame[d] && code == P_EOF) begin
      foreach (frame_words[d][i])
        raw.push_back(frame_words[d][i]);
      frame_end(lane, to_target, raw);
    end
    in_frame[d] = 0;
    if (is_prim(dw) && (code == P_SOF || code == P_SOAF)) begin
      in_frame[d] = 1;
      address_frame[d] = code == P_SOAF;
      header_seen[d] = 0;
      frame_words[d].delete();
    end
  endfunction

  for (genvar n = 0; n < 8; n++) begin : g_monitor
    always @(negedge tx24_clk)
      if (phy_rate_24g[n])
        decode(n, 1, phy_tx_data[n]);
    always @(negedge tx12_clk)
      if (!phy_rate_24g[n])
        decode(n, 1, phy_tx_data[n]);
    always @(posedge phy_rx_clk[n])
      decode(n, 0, phy_rx_data[n]);
  end

  // Mark every write in flight as exposed to the lanes whose link is switching
  initial begin
    int key;
    while (env == null)
      #1;
    forever begin
      #20;
      for (int n = 0; n < 8; n++)
        if (switching[n])
          foreach (env.cmds[i])
            if (env.cmds[i].taken && !env.cmds[i].completed) begin
              key = 2 * env.cmds[i].id + (n < 4 ? 0 : 1);
              if (!exposed_lanes.exists(key))
                exposed_lanes[key] = 0;
              exposed_lanes[key][n] = 1'b1;
            end
    end
  end

  // firmware state
  int        seed = 1;
  bench_cmd  issue_q[$];
  bench_cmd  release_q[$];
  bench_cmd  offered = null;
  bit        cmd_taken = 0;
  bit        cpl_taken = 0;
  bit        cpl_seen = 0;
  logic [63:0] cpl_held = '0;
  longint    cpl_first_cycle = 0;
  int        completions = 0;
  int        good_writes = 0;
  int        failed_legs[int];
  int        queued_aborts = 0;
  bit        releasing = 0;
  longint    last_progress_cycle = 0;

  function automatic bit leg_exempt(int key, int leg, int status, output bit on_wire);
    logic [7:0] exposed = exposed_lanes.exists(key) ? exposed_lanes[key] : 8'h0;
    logic [7:0] used = wire_lanes.exists(key) ? wire_lanes[key] : 8'h0;
    logic [7:0] leg_mask = leg == 0 ? 8'h0F : 8'hF0;
    on_wire = (exposed & used & leg_mask) != 0;
    if (status == ST_LANE_RESET)
      return (exposed & leg_mask) != 0;
    if (status == ST_ACK_TIMEOUT || status == ST_XFER_RDY_TIMEOUT || status == ST_RESPONSE_TIMEOUT)
      return on_wire;
    return 0;
  endfunction

  // Check one completion: only a leg that was in flight on a switching lane may fail
  function automatic void complete(logic [63:0] data, longint first_cycle);
    completion c = new();
    bench_cmd bc;
    string why;
    bit good = 1;
    c.unpack(data);
    if (!env.by_tag.exists(int'(c.fw_tag))) begin
      env.error($sformatf("completion with unknown firmware tag %04h", c.fw_tag));
      return;
    end
    bc = env.by_tag[int'(c.fw_tag)];
    if (!bc.taken || bc.completed) begin
      env.error($sformatf("completion for write %0d that is not outstanding", bc.id));
      return;
    end
    bc.completed = 1;
    bc.result = c;
    completions++;
    last_progress_cycle = env.core_cycle;
    for (int leg = 0; leg < 2; leg++) begin
      int status = int'(c.leg_status[leg]);
      bit on_wire;
      bc.expect_status(leg, ST_GOOD);
      if (status == ST_GOOD && gap_legs.exists(2 * bc.id + leg))
        env.error($sformatf("write %0d: leg %0d completed GOOD after a gap in its DATA frames", bc.id, leg));
      if (status != ST_GOOD) begin
        good = 0;
        if (leg_exempt(2 * bc.id + leg, leg, status, on_wire)) begin
          bc.allow_status(leg, status);
          failed_legs[status]++;
          if (!on_wire)
            queued_aborts++;
        end
      end
    end
    why = bc.mismatch(c);
    if (why != "")
      env.error($sformatf("write %0d completion %016h: %s", bc.id, data, why));
    if (bc.context_id >= 0 && bc.context_id != int'(c.context_id))
      env.error($sformatf("write %0d: completion names context %0d, the targets saw %0d", bc.id,
                          c.context_id, bc.context_id));
    bc.context_id = int'(c.context_id);
    if (good)
      good_writes++;
    env.note_check("completion");
    if (bc.quarantines())
      release_q.push_back(bc);
  endfunction

  // Drive commands and take completions on core_clk
  initial begin
    while (env == null)
      #1;
    forever begin
      @(posedge core_clk);
      env.core_cycle++;
      #(env.drive_ns);

      if (cmd_taken) begin
        offered.taken = 1;
        offered.taken_cycle = env.core_cycle;
        last_progress_cycle = env.core_cycle;
        cmd_valid = 0;
        cmd_taken = 0;
      end
      if (!cmd_valid && issue_q.size() > 0 && env.outstanding() < env.max_outstanding) begin
        offered = issue_q.pop_front();
        cmd_valid = 1;
        cmd_data = offered.pack();
      end

      if (cpl_taken) begin
        complete(cpl_held, cpl_first_cycle);
        cpl_taken = 0;
        cpl_seen = 0;
      end
      cpl_ready = 1;

      #(env.sample_ns - env.drive_ns);
      if (cmd_valid && cmd_ready === 1'b1 && rst_core_n)
        cmd_taken = 1;
      if (cpl_valid === 1'b1 && rst_core_n) begin
        if (!cpl_seen) begin
          cpl_seen = 1;
          cpl_held = cpl_data;
          cpl_first_cycle = env.core_cycle;
        end else if (cpl_data !== cpl_held)
          env.error("cpl_data changed while waiting for cpl_ready");
        cpl_taken = cpl_ready;
      end else
        cpl_seen = 0;
    end
  end

  // register ring
  bit ring_busy = 0;

  task automatic ring_access(input int node, input int addr, input bit write, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit answered);
    logic [47:0] word;
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1;
    @(posedge ring_clk);
    #1;
    ring_in = {1'b1, write, 2'b00, 4'(node), 8'(addr), wdata};
    @(posedge ring_clk);
    #1;
    ring_in = '0;
    answered = 0;
    rdata = 'x;
    for (int i = 0; i < 64 && !answered; i++) begin
      @(negedge ring_clk);
      word = ring_out;
      if (word[47] !== 1'b1)
        continue;
      if (word[45] && word[43:40] == 4'(node) && word[39:32] == 8'(addr) && word[46] == write) begin
        answered = 1;
        rdata = word[31:0];
        if (word[44])
          env.error($sformatf("ring: node %0d address %02h answered with the error flag", node, addr));
      end else
        env.error($sformatf("ring: unexpected word %012h", word));
    end
    ring_busy = 0;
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

  // Release a quarantined context once its targets have dropped the command
  initial begin
    while (env == null)
      #1;
    forever begin
      bench_cmd bc;
      while (release_q.size() == 0)
        #100;
      bc = release_q.pop_front();
      releasing = 1;
      env.targets[bc.target_a].abort(16'(bc.context_id));
      env.targets[bc.target_b].abort(16'(bc.context_id));
      ring_write(0, 8'h05, {23'h0, 1'b0, 8'(bc.context_id)});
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

  // traffic
  bit traffic_on = 0;
  int writes_issued = 0;

  // Keep the firmware queue full while traffic runs, pairing every leg-A target with each leg-B one in turn
  initial begin
    int a;
    int b;
    int bytes;
    while (env == null)
      #1;
    forever begin
      #100;
      while (traffic_on && issue_q.size() < 4) begin
        a = writes_issued % 4;
        b = 8 + (writes_issued + writes_issued / 4) % 4;
        bytes = 1024 * env.rand_gen.range(4, 12) - 4 * env.rand_gen.range(0, 1) * env.rand_gen.range(1, 255);
        issue_q.push_back(env.new_cmd(a, b, bytes));
        writes_issued++;
      end
    end
  end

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
    while (release_q.size() > 0 || releasing || ring_busy)
      #200;
  endtask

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
    #700;
    env.powered_up = 1;
  endtask

  // Wait until a lane reports ready with its link up at the rate given
  task automatic wait_lane(input int n, input bit rate_24g, input int tries_max);
    logic [31:0] data;
    for (int tries = 0; tries < tries_max; tries++) begin
      ring_read(n + 1, 8'h06, data);
      if (data[0] === 1'b1 && data[3] === 1'b1 && data[2] === rate_24g)
        break;
      #200;
    end
    if (data[0] !== 1'b1 || data[3] !== 1'b1 || data[2] !== rate_24g)
      env.error($sformatf("lane %0d status %08h, expected ready with link up at %0dG", n, data,
                          rate_24g ? 24 : 12));
    else
      env.note_check("lane status shows the new rate");
  endtask

  // Check that lane_clk runs at the rate now selected
  task automatic check_lane_rate(input int n, input bit rate_24g);
    longint expected = rate_24g ? 833 : 1666;
    if (latest_high_ps[n] < expected || latest_high_ps[n] > expected + 1)
      env.error($sformatf("lane %0d: lane_clk high for %0d ps at %0dG", n, latest_high_ps[n], rate_24g ? 24 : 12));
    else
      env.note_check("lane_clk period after the switch");
  endtask

  // Switch one lane's PHY to a new rate with its link down, as a PHY renegotiates
  task automatic switch_rate(input int n, input bit rate_24g);
    $display("%0t: lane %0d link down, switching to %0dG", $realtime, n, rate_24g ? 24 : 12);
    switching[n] = 1;
    exposed[n] = 1;
    phy_link_up[n] = 0;
    #200;
    phy_rate_24g[n] = rate_24g;
    #500;
    phy_link_up[n] = 1;
    #300;
    switching[n] = 0;
    wait_lane(n, rate_24g, 40);
    check_lane_rate(n, rate_24g);
    $display("%0t: lane %0d up at %0dG", $realtime, n, rate_24g ? 24 : 12);
    // Keep the lane exposed a little longer, because frames held through the drop go out once it is ready
    fork
      begin
        #2000;
        exposed[n] = 0;
      end
    join_none
  endtask

  // burst that each lane was part-way through when the phase began
  target_cmd phase_burst[8];
  int        phase_burst_offset[8] = '{default: 0};

  // Note each lane's burst under way, as its target sees it
  function automatic void note_bursts();
    for (int n = 0; n < 8; n++)
      phase_burst[n] = null;
    foreach (env.targets[i])
      foreach (env.targets[i].active[j]) begin
        target_cmd tc = env.targets[i].active[j];
        if (tc.state == TC_BURST && tc.burst_lane >= 0 && !tc.failed && !tc.dead) begin
          phase_burst[tc.burst_lane] = tc;
          phase_burst_offset[tc.burst_lane] = tc.next_offset;
        end
      end
  endfunction

  // Fail a lane other than the one switching that stopped inside a burst. A lane with no burst
  // may stay idle for a whole phase, because a target's COMMAND frames and bursts wait for the
  // lane connected to it, and cmd_ready stays low while either leg's COMMAND queue is full.
  // A burst that its own lane's link drop cut may stop for good, because its leg fails, so it is
  // not followed in later phases.
  function automatic void check_phase(int switched, string what);
    string counts = "";
    string idle = "";
    if (switched >= 0 && phase_burst[switched] != null)
      phase_burst[switched].cut_by_switch = 1;
    for (int n = 0; n < 8; n++) begin
      target_cmd tc = phase_burst[n];
      counts = {counts, $sformatf(" %0d", data_frames_phase[n])};
      if (n == switched)
        continue;
      if (tc != null && !tc.failed && !tc.dead && !tc.cut_by_switch) begin
        if (tc.state == TC_BURST && tc.burst_lane == n && tc.next_offset == phase_burst_offset[n])
          env.error($sformatf("lane %0d stopped at offset %0d of write %0d while lane %0d %s", n,
                              tc.next_offset, tc.cmd.id, switched, what));
        else
          env.note_check("burst under way kept going");
      end else if (data_frames_phase[n] == 0)
        idle = {idle, $sformatf(" %0d", n)};
    end
    $display("%0t: DATA frames per lane while lane %0d %s:%s", $realtime, switched, what, counts);
    if (idle != "")
      $display("%0t: idle with no burst under way: lane%s", $realtime, idle);
    for (int n = 0; n < 8; n++)
      data_frames_phase[n] = 0;
    note_bursts();
  endfunction

  // run control
  initial begin : watchdog
    real limit_ns = 600000;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    $display("ERROR %0t: watchdog, the run did not finish", $realtime);
    $display("RATE SWITCH FAIL");
    $finish;
  end

  initial begin : stall_watch
    while (env == null)
      #1;
    forever begin
      #20000;
      if (env.outstanding() > 0 && env.core_cycle - last_progress_cycle > 60000) begin
        $display("ERROR %0t: no command taken or completed for 60,000 core_clk cycles", $realtime);
        $display("RATE SWITCH FAIL");
        $finish;
      end
    end
  end

  function automatic string pulse_text(longint width);
    return width < 0 ? "-" : $sformatf("%0d", width);
  endfunction

  initial begin : main
    logic [31:0] data;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    env = new(seed, "rate_switch");
    env.trace = $test$plusargs("trace");

    // Leave the wait after a rejection to the main bench, so this run is judged on the switch alone
    env.backoff_check = 0;
    env.core_period_ns = 0.952;
    env.drive_ns = 0.1 * 0.952;
    env.sample_ns = 0.75 * 0.952;
    for (int i = 0; i < 16; i++)
      env.targets[i].leg = i < 8 ? 0 : 1;
    $display("rate switch, seed %0d", seed);

    // set up traffic on all eight lanes at 24G
    foreach (env.lanes[n]) begin
      env.lanes[n].ack_delay_ns = 400;
      env.lanes[n].initial_credit = 8;
    end
    for (int i = 0; i < 4; i++) begin
      env.targets[i].max_bursts = 2;
      env.targets[8 + i].max_bursts = 2;
      env.targets[i].burst_bytes = 4096;
      env.targets[8 + i].burst_bytes = 4096;
    end
    env.max_outstanding = 12;
    power_on();
    for (int n = 0; n < 8; n++)
      wait_lane(n, 1, 100);
    ring_write(0, 8'h03, 16);
    ring_write(0, 8'h04, 16);

    traffic_on = 1;
    #8000;
    check_phase(-1, "waited, all at 24G");

    // switch each lane down to 12G and back while the others carry traffic
    for (int n = 0; n < 8; n++) begin
      switch_rate(n, 0);
      #6000;
      for (int waited = 0; waited < 30 && data_frames_phase[n] < 4; waited++)
        #1000;
      if (data_frames_phase[n] < 4)
        env.error($sformatf("lane %0d carried %0d DATA frames in 36 us at 12G", n, data_frames_phase[n]));
      check_phase(n, "switched to 12G");
      switch_rate(n, 1);
      #6000;
      check_phase(n, "switched back to 24G");
    end

    // drain
    traffic_on = 0;
    wait_all(200000);
    #500;
    ring_read(0, 8'h06, data);
    if (data !== 32'h0000_0100)
      env.error($sformatf("contexts not returned: register 06 of node 0 is %08h", data));
    else
      env.note_check("contexts returned");

    // report
    $display("shortest lane_clk pulses in ps, high/low, and the longest pause in a switch:");
    for (int n = 0; n < 8; n++)
      $display("lane %0d: start-up %s/%s  24G %s/%s  12G %s/%s  switching %s/%s  pause %0d ps  (%0d pulses)", n,
               pulse_text(shortest_ps[n][MODE_START][1]), pulse_text(shortest_ps[n][MODE_START][0]),
               pulse_text(shortest_ps[n][MODE_24G][1]), pulse_text(shortest_ps[n][MODE_24G][0]),
               pulse_text(shortest_ps[n][MODE_12G][1]), pulse_text(shortest_ps[n][MODE_12G][0]),
               pulse_text(shortest_ps[n][MODE_SWITCH][1]), pulse_text(shortest_ps[n][MODE_SWITCH][0]),
               longest_pause_ps[n], pulses[n][MODE_START] + pulses[n][MODE_24G] + pulses[n][MODE_12G] +
               pulses[n][MODE_SWITCH]);
    for (int n = 0; n < 8; n++)
      $display("lane %0d: %0d pulses before %0d ps, where the transmit reset has reached the enables, shortest %s ps", n,
               unjudged_pulses[n], judged_from_ps[n], pulse_text(unjudged_shortest_ps[n]));
    for (int n = 0; n < 8; n++) begin
      if (judged_from_ps[n] < 0)
        env.error($sformatf("lane %0d: the transmit reset never fell", n));
      for (int m = 0; m < 3; m++)
        if (shortest_ps[n][m][0] < 0 || shortest_ps[n][m][1] < 0)
          env.error($sformatf("lane %0d: no lane_clk pulse measured in mode %0d", n, m));
      if (longest_pause_ps[n] > MAX_PAUSE_PS)
        env.error($sformatf("lane %0d: lane_clk paused %0d ps in a switch", n, longest_pause_ps[n]));
    end
    for (int n = 0; n < 8; n++)
      $display("lane %0d: %0d frames with a good CRC, %0d of them DATA", n, frames_seen[n], data_frames[n]);
    $display("writes: %0d issued, %0d completed, %0d with both legs GOOD", env.cmds.size(), completions, good_writes);
    foreach (failed_legs[status])
      $display("legs failed on a switching lane with status %0d: %0d", status, failed_legs[status]);
    $display("legs failed with LANE_RESET with no frame seen on the switching lane: %0d", queued_aborts);
    $display("DATA frames checked for offset order on the wire: %0d, gaps left by a switching lane: %0d",
             order_checked, switching_gaps);
    if (completions != env.cmds.size())
      env.error($sformatf("%0d writes issued, %0d completed", env.cmds.size(), completions));
    foreach (env.checks_run[name])
      $display("checked %s: %0d times", name, env.checks_run[name]);
    $display("FIGURE rate_switch_frames_checked %0d", env.checks_run["data and offset order"]);
    $display("FIGURE rate_switch_short_pulses %0d", short_pulses);

    $display("%0t: %0d errors", $realtime, env.errors);
    if (env.errors > 0 || env.checks_run["data and offset order"] == 0 || order_checked == 0) begin
      $display("RATE SWITCH FAIL");
      $error("%0d errors", env.errors);
    end else
      $display("RATE SWITCH PASS");
    $finish;
  end

endmodule
