// Sataran-SME PHY, expander and target link model

module sme_tb_phy (
  input  int          lane,
  input  logic        tx24_clk,
  input  logic        tx12_clk,
  input  logic        rate_24g,
  input  logic        rst_tx_n,
  input  logic        rst_rx_n,
  input  logic        link_up,
  // Start low, because a fall at time 0 would send one extra dword
  output logic        rx_clk = 1'b0,
  output logic [35:0] rx_data,
  input  logic [35:0] tx_data
);

  import sme_ref_pkg::*;
  import sme_tb_pkg::*;

  localparam int C_IDLE          = 0;
  localparam int C_OPEN_SENT     = 1;
  localparam int C_OPEN_RECEIVED = 2;
  localparam int C_CONNECTED     = 3;

  int          conn = 0;
  int          leg = 0;
  target_model peer = null;
  lane_config  cfg = null;

  // transmit state
  dword_t      tx_frame[$];
  out_frame    tx_meta = null;
  dword_t      prim_q[$];
  dword_t      ack_q[$];
  real         ack_due[$];
  real         rrdy_due[$];
  out_frame    awaiting_ack[$];
  int          credit = 0;
  int          granted = 0;
  bit          done_sent = 0;
  bit          done_received = 0;
  bit          close_sent = 0;
  bit          close_received = 0;
  bit          ack_blocked = 0;
  int          done_wait = -1;
  int          align_gap = 0;
  int          align_next = 300;
  real         open_sent_ns = 0.0;
  real         answer_due_ns = 0.0;
  real         aip_due_ns = 0.0;
  int          aips_left = 0;
  logic [23:0] answer_code = '0;
  bit          collide_now = 0;
  bit          first_access = 0;
  real         drop_ns = -1.0e9;
  real         reject_sent_ns = -1.0;
  real         close_ns = -1.0e9;

  // BREAK state
  bit          break_due = 0;
  real         break_due_ns = 0.0;
  bit          break_own = 0;
  bit          break_waiting = 0;
  real         break_sent_ns = 0.0;
  string       break_why = "";
  real         idle_break_next_ns = 0.0;
  bench_random probe_rand = null;

  // receive state
  bit          rx_in_frame = 0;
  bit          rx_address = 0;
  logic [31:0] rx_words[$];
  int          rx_since_align = 0;
  bit          align_seen = 0;
  longint      lane_cycles = 0;
  longint      sof_cycle = 0;
  bit          was_reset = 0;
  int          reset_cycles = 0;
  int          settle_cycles = 0;
  int          link_down_cycles = 0;
  int          awaiting_initiator = 0;
  logic [15:0] last_tag = '0;
  logic [15:0] last_tptt = '0;
  int          last_end = 0;
  longint      last_sof = 0;
  bit          last_valid = 0;

  // recovered clock: 100 ppm fast plus a triangular down-spread of up to 0.5 %
  real rx_next_ns = 0.0;
  real rx_period_ns = 0.0;

  function automatic real spread(real now);
    real phase = (now + 1700.0 * lane) / 12000.0;
    phase = phase - $floor(phase);
    return 0.005 * (phase < 0.5 ? 2.0 * phase : 2.0 - 2.0 * phase);
  endfunction

  initial begin
    rx_data = prim(P_IDLE);
    rx_next_ns = 0.3 + 0.137 * lane;
    forever begin
      rx_period_ns = (rate_24g ? 1.6665 : 3.333) * (1.0 + spread(rx_next_ns));
      #(rx_next_ns - $realtime);
      rx_clk = 1;
      #(rx_period_ns / 2.0);
      rx_clk = 0;
      rx_next_ns = rx_next_ns + rx_period_ns;
    end
  end

  // connection bookkeeping

  function automatic void start_connection();
    env.log($sformatf("lane %0d: connected to target %0d", lane, peer.index));
    conn = C_CONNECTED;
    credit = 0;
    granted = 0;
    done_sent = 0;
    done_received = 0;
    close_sent = 0;
    close_received = 0;
    ack_blocked = 0;
    done_wait = -1;
    peer.connected_ns = $realtime;
    for (int i = 0; i < cfg.initial_credit; i++)
      rrdy_due.push_back($realtime);
  endfunction

  function automatic void end_connection();
    env.log($sformatf("lane %0d: closed", lane));
    if (awaiting_ack.size() > 0)
      env.error($sformatf("lane %0d: connection closed with %0d frames unanswered", lane, awaiting_ack.size()));
    if (peer != null)
      peer.lane = -1;
    peer = null;
    conn = C_IDLE;
    rrdy_due.delete();
    last_valid = 0;
    close_ns = $realtime;
  endfunction

  // Drop the connection at once; frames not answered go back to their target
  function automatic void drop_connection(string why);
    env.log($sformatf("lane %0d: dropped, %s", lane, why));
    if (tx_frame.size() > 0 && tx_meta != null) begin
      void'(awaiting_ack.pop_back());
      env.cmds[tx_meta.cmd_key].frames_on_link--;
      env.target_requeue(peer, tx_meta);
    end
    tx_frame.delete();
    tx_meta = null;
    if (peer != null) begin
      foreach (awaiting_ack[i]) begin
        env.cmds[awaiting_ack[i].cmd_key].frames_on_link--;
        env.target_frame_unconfirmed(peer, awaiting_ack[i]);
      end
      peer.lane = -1;
      peer.open_after_ns = $realtime + 100.0;
    end
    awaiting_ack.delete();
    ack_q.delete();
    ack_due.delete();
    rrdy_due.delete();
    prim_q.delete();
    awaiting_initiator = 0;
    peer = null;
    conn = C_IDLE;
    drop_ns = $realtime;
    last_valid = 0;
  endfunction

  function automatic void check_reset();
    bit in_reset = !rst_tx_n || !rst_rx_n || !link_up;
    if (in_reset && !was_reset) begin
      if (conn != C_IDLE)
        drop_connection("lane reset");
      rx_in_frame = 0;
      align_seen = 0;
      break_due = 0;
      break_waiting = 0;
      reject_sent_ns = -1.0;
    end
    if (!in_reset && was_reset)
      first_access = 1;
    was_reset = in_reset;
  endfunction

  // Abandon whatever is under way and send BREAK at the next dword
  function automatic void start_break(bit own, string why);
    if (conn != C_IDLE)
      drop_connection(why);
    tx_frame.delete();
    tx_meta = null;
    rx_in_frame = 0;
    break_due = 1;
    break_due_ns = $realtime + (own ? 0.0 : cfg.break_reply_delay_ns);
    break_own = own;
    break_why = why;
  endfunction

  function automatic dword_t send_break();
    break_due = 0;
    if (break_own) begin
      break_waiting = 1;
      break_sent_ns = $realtime;
      env.breaks_sent[lane]++;
      env.log($sformatf("lane %0d: far side sends BREAK, %s", lane, break_why));
    end else begin
      env.breaks_answered[lane]++;
      env.log($sformatf("lane %0d: far side answers BREAK", lane));
    end
    return prim(P_BREAK);
  endfunction

  // Claim a target of this leg that has frames for the initiator and send its OPEN
  function automatic bit try_open();
    open_frame o;
    foreach (env.targets[i]) begin
      target_model t = env.targets[i];
      if (t.leg != leg || t.lane != -1 || t.open_after_ns > $realtime)
        continue;
      if (t.open_lane >= 0 && t.open_lane != lane || t.out_q.size() == 0 && !t.open_empty)
        continue;
      t.lane = lane;
      peer = t;
      o = new();
      o.from_initiator = 0;
      o.rate = rate_24g ? 8'h18 : 8'h0C;
      o.dst = env.initiator_sas;
      o.src = t.sas;
      o.awt = t.awt;
      o.pathway_blocked = 0;
      tx_frame = o.encode();
      tx_meta = null;
      conn = C_OPEN_SENT;
      env.log($sformatf("lane %0d: target %0d sends OPEN", lane, t.index));
      open_sent_ns = $realtime;
      return 1;
    end
    return 0;
  endfunction

  function automatic void start_target_frame();
    out_frame o = peer.out_q.pop_front();
    int position;
    int bit_index;
    tx_frame = o.frame.encode();
    tx_meta = o;
    env.log($sformatf("lane %0d: target %0d sends %s", lane, peer.index, o.frame.describe()));
    o.bit_error = 0;
    // the first frame of a lane always carries its error, so a run never depends on the draw for one
    if (cfg.bit_error_percent > 0 && (env.crc_errors_sent[lane] == 0 || env.rand_gen.chance(cfg.bit_error_percent))) begin
      position = env.rand_gen.range(1, tx_frame.size() - 2);
      bit_index = env.rand_gen.range(0, 31);
      tx_frame[position] = tx_frame[position] ^ (36'd1 << bit_index);
      o.bit_error = 1;
      env.crc_errors_sent[lane]++;
    end
    credit--;
    awaiting_ack.push_back(o);
    env.cmds[o.cmd_key].frames_on_link++;
  endfunction

  // Next dword toward the initiator
  function automatic dword_t next_dword();
    real now = $realtime;
    cfg = env.lanes[lane];
    check_reset();

    // clock compensation, also inside frames
    align_gap++;
    if (align_gap >= align_next) begin
      align_gap = 0;
      align_next = env.rand_gen.range(200, 1000);
      return prim(P_ALIGN);
    end

    // a reply held back by the far side goes out when due, and nothing but IDLE before it
    if (break_due)
      return $realtime >= break_due_ns ? send_break() : prim(P_IDLE);

    // send nothing but IDLE until the reply, or until the wait runs out
    if (break_waiting) begin
      if (now - break_sent_ns <= cfg.break_timeout_ns)
        return prim(P_IDLE);
      break_waiting = 0;
      if (env.break_check) begin
        env.error($sformatf("lane %0d: no BREAK in answer to the far side's BREAK (%s) within %0.0f ns", lane,
                            break_why, cfg.break_timeout_ns));
        env.break_missed = 1;
      end else
        env.log($sformatf("lane %0d: BREAK reply wait ran out", lane));
    end

    if (tx_frame.size() > 0)
      return tx_frame.pop_front();
    tx_meta = null;

    if (prim_q.size() > 0)
      return prim_q.pop_front();
    if (ack_q.size() > 0 && (ack_due[0] < 0 ? env.held_answer_ns : ack_due[0]) <= now) begin
      void'(ack_due.pop_front());
      awaiting_initiator--;
      return ack_q.pop_front();
    end
    if (conn == C_CONNECTED && rrdy_due.size() > 0 && rrdy_due[0] <= now) begin
      void'(rrdy_due.pop_front());
      granted++;
      return prim(P_RRDY);
    end

    case (conn)
      C_OPEN_RECEIVED: begin
        if (aips_left > 0 && now >= aip_due_ns) begin
          aips_left--;
          aip_due_ns = now + cfg.open_delay_ns / (cfg.aip_count + 1);
          return prim(P_AIP);
        end
        if (aips_left == 0 && now >= answer_due_ns) begin
          if (answer_code == P_BREAK) begin
            start_break(1, "in place of an OPEN answer");
            return send_break();
          end
          if (answer_code == P_OPEN_ACCEPT) begin
            start_connection();
            return prim(P_OPEN_ACCEPT);
          end
          conn = C_IDLE;
          env.rejects_sent[lane]++;
          reject_sent_ns = now;
          return prim(answer_code);
        end
      end
      C_OPEN_SENT: begin
        if (now - open_sent_ns > cfg.open_timeout_ns) begin
          env.error($sformatf("lane %0d: OPEN from target %0d got no answer in %0.0f ns", lane, peer.index,
                              cfg.open_timeout_ns));
          peer.open_after_ns = now + 200.0;
          start_break(1, "OPEN unanswered");
          return send_break();
        end
      end
      C_CONNECTED: begin
        // the return path delays frames as much as ACKs, so a frame never overtakes an earlier ACK
        if (peer.out_q.size() > 0 && credit > 0 && !done_sent &&
            peer.out_q[0].queued_ns + cfg.ack_delay_ns <= now) begin
          start_target_frame();
          return tx_frame.pop_front();
        end
        if (done_received && !done_sent && awaiting_ack.size() == 0 && ack_q.size() == 0 && !peer.keep_connection &&
            !(peer.done_when_idle && peer.out_q.size() > 0)) begin
          done_sent = 1;
          return prim(P_DONE);
        end

        // An eager target closes one or two dwords after its last frame is answered, without waiting for DONE.
        if (peer.done_when_idle && !done_sent && peer.out_q.size() == 0 && awaiting_ack.size() == 0 &&
            ack_q.size() == 0) begin
          if (done_wait < 0)
            done_wait = env.rand_gen.range(0, 1);
          else if (done_wait > 0)
            done_wait--;
          else begin
            done_sent = 1;
            done_wait = -1;
            return prim(P_DONE);
          end
        end else
          done_wait = -1;
        if (done_sent && done_received && !close_sent) begin
          close_sent = 1;
          if (close_received)
            end_connection();
          return prim(P_CLOSE);
        end
      end
      default: begin
        if (rst_tx_n && rst_rx_n && link_up && (!rx_in_frame || collide_now || first_access)) begin
          if (try_open()) begin
            collide_now = 0;
            first_access = 0;
            return tx_frame.pop_front();
          end
          if (env.break_check && !env.break_missed && cfg.idle_break_ns > 0 && !rx_in_frame) begin
            if (idle_break_next_ns > 0 && now >= idle_break_next_ns) begin
              idle_break_next_ns = now + cfg.idle_break_ns * (0.5 + 0.01 * probe_rand.range(0, 100));
              start_break(1, "while idle");
              collide_now = 0;
              return send_break();
            end
            if (idle_break_next_ns == 0)
              idle_break_next_ns = now + cfg.idle_break_ns * (0.5 + 0.01 * probe_rand.range(0, 100));
          end
        end
        collide_now = 0;
      end
    endcase
    return prim(P_IDLE);
  endfunction

  always @(negedge rx_clk)
    if (env != null && cfg != null)
      rx_data = next_dword();

  // An OPEN from the initiator, answered as the expander and target would
  function automatic void handle_open(open_frame o);
    target_model t;
    logic [23:0] code;
    bit initiator_wins;
    if (!o.from_initiator || o.src != env.initiator_sas || o.rate != (rate_24g ? 8'h18 : 8'h0C))
      env.error($sformatf("lane %0d: OPEN fields: initiator %0d source %016h rate %02h", lane,
                          o.from_initiator, o.src, o.rate));
    if (conn == C_OPEN_SENT) begin
      initiator_wins = o.awt > peer.awt || (o.awt == peer.awt && o.src > peer.sas);
      env.note_check("OPEN collision");
      if (!initiator_wins) begin
        env.collisions_won++;
        return;
      end
      env.collisions_lost++;
      peer.lane = -1;
      peer = null;
      conn = C_IDLE;
    end else if (conn != C_IDLE) begin
      env.error($sformatf("lane %0d: OPEN inside a connection", lane));
      return;
    end

    t = env.target_by_sas(o.dst);
    if (t == null || t.leg != leg) begin
      env.error($sformatf("lane %0d: OPEN to %016h, which is no target of this leg", lane, o.dst));
      code = P_REJ_NO_DEST;
    end else if (t.reject_kind != 0 && (reject_is_permanent(t.reject_kind) || env.rand_gen.chance(t.reject_percent))) begin
      code = t.reject_kind;
    end else if (t.lane != -1) begin
      code = P_REJ_RETRY;
      env.note_check("narrow port rejects a second connection");
      if (t.keep_connection)
        env.error($sformatf("lane %0d: OPEN to target %0d, which holds its connection on lane %0d", lane, t.index,
                            t.lane));
    end else begin
      code = P_OPEN_ACCEPT;
      t.lane = lane;
      peer = t;
    end
    if (env.break_check && !env.break_missed && cfg.open_break_percent > 0 &&
        probe_rand.chance(cfg.open_break_percent))
      code = P_BREAK;
    conn = C_OPEN_RECEIVED;
    env.log($sformatf("lane %0d: OPEN to %016h awt %0d, answer %06h", lane, o.dst, o.awt, code));
    answer_code = code;
    aips_left = cfg.aip_count;
    aip_due_ns = $realtime + cfg.open_delay_ns / (cfg.aip_count + 1);
    answer_due_ns = $realtime + cfg.open_delay_ns;
  endfunction

  function automatic void handle_ssp(word_q_t words);
    ssp_frame f = new();
    int answer;
    bench_cmd command = null;
    if (!crc_good(words)) begin
      env.error($sformatf("lane %0d: frame from the initiator with a bad CRC", lane));
      answer = 1;
    end else begin
      if (!f.parse(words[0:words.size()-2]))
        env.error($sformatf("lane %0d: malformed SSP header, %s", lane, f.describe()));
      env.note_check("CRC of every frame");
      env.log($sformatf("lane %0d: target %0d receives %s", lane, peer.index, f.describe()));
      answer = env.target_receive(peer, lane, f);
      if (f.ftype == FT_COMMAND && env.by_lba.exists(int'(f.payload[0])))
        command = env.by_lba[int'(f.payload[0])];

      // interval between DATA frames of one burst
      if (f.ftype == FT_DATA) begin
        if (last_valid && f.tag == last_tag && f.tptt == last_tptt && int'(f.offset) == last_end) begin
          env.frame_intervals++;
          if (int'(sof_cycle - last_sof) > env.lane_frame_cycles)
            env.lane_frame_cycles = int'(sof_cycle - last_sof);
        end
        last_valid = 1;
        last_tag = f.tag;
        last_tptt = f.tptt;
        last_end = int'(f.offset) + 4 * f.payload.size();
        last_sof = sof_cycle;
      end else
        last_valid = 0;
    end

    if (answer == 2)
      ack_blocked = 1;
    if (!ack_blocked) begin
      ack_q.push_back(prim(answer == 0 ? P_ACK : P_NAK));
      ack_due.push_back(answer == 3 ? -1.0 : $realtime + cfg.ack_delay_ns);

      // the ACK or NAK leaves no earlier than this core_clk cycle
      if (command != null && answer == 0)
        command.command_ack_cycle[leg] = env.core_cycle + longint'($floor(cfg.ack_delay_ns / env.core_period_ns));
      if (command != null && answer == 1)
        command.command_nak_cycle[leg] = env.core_cycle + longint'($floor(cfg.ack_delay_ns / env.core_period_ns));
      if (answer == 1)
        env.naks_sent[lane]++;
    end
    awaiting_initiator++;
    if (awaiting_initiator > env.awaiting_ack_max[lane])
      env.awaiting_ack_max[lane] = awaiting_initiator;

    // give back the credit the frame used
    if (cfg.rrdy_delay_percent > 0 && env.rand_gen.chance(cfg.rrdy_delay_percent))
      rrdy_due.push_back($realtime + env.rand_gen.range(0, int'(cfg.rrdy_delay_max_ns)));
    else
      rrdy_due.push_back($realtime);
  endfunction

  function automatic void frame_end();
    word_q_t words = descramble(rx_words);
    open_frame o;
    if (rx_address) begin
      if (words.size() != 7 || !crc_good(words)) begin
        env.error($sformatf("lane %0d: address frame of %0d dwords with a bad CRC or length", lane, words.size()));
        return;
      end
      o = new();
      if (!o.parse(words[0:5]))
        env.error($sformatf("lane %0d: malformed OPEN address frame", lane));
      handle_open(o);
      return;
    end
    if (words.size() < 7) begin
      env.error($sformatf("lane %0d: SSP frame of %0d dwords", lane, words.size()));
      return;
    end
    handle_ssp(words);
  endfunction

  // The lane waits 128 lane_clk cycles after a rejection before its next OPEN, and the reject's own trip only adds to
  // that, so the next OPEN starts here no sooner. A nanosecond is allowed for the rounding of times in functions.
  function automatic void check_backoff();
    real shortest_ns = 128.0 * (rate_24g ? 1.6665 : 3.333) - 1.0;
    if (reject_sent_ns < 0)
      return;
    if (env.backoff_check && $realtime - reject_sent_ns < shortest_ns)
      env.error($sformatf("lane %0d: OPEN %0.1f ns after an OPEN_REJECT, under 128 lane_clk cycles", lane,
                          $realtime - reject_sent_ns));
    else if (env.backoff_check)
      env.note_check("128 lane_clk cycles between a rejection and the next OPEN");
    reject_sent_ns = -1.0;
  endfunction

  // A primitive outside a connection is allowed only just after a drop
  function automatic void stray(string name);
    if ($realtime - drop_ns > 3000.0)
      env.error($sformatf("lane %0d: %s outside a connection", lane, name));
  endfunction

  function automatic void receive(dword_t dw);
    logic [23:0] code = dw[23:0];
    lane_cycles++;
    cfg = env.lanes[lane];
    check_reset();

    // a lane in transmit reset sends IDLE, and it may take a few cycles to get there
    if (!rst_tx_n) begin
      reset_cycles++;
      if (reset_cycles > 16 && dw !== prim(P_IDLE) && env.powered_up) begin
        env.error($sformatf("lane %0d: %09h sent during the transmit reset", lane, dw));
        reset_cycles = -1000000;
      end
      return;
    end
    if (reset_cycles > 0)
      settle_cycles = 16;
    reset_cycles = 0;

    // The lane sees the fall through a synchronizer, so a frame may still start in the first few cycles.
    if (!link_up) begin
      link_down_cycles++;
      if (env.link_down_check && link_down_cycles > 16 && is_prim(dw) && (code == P_SOF || code == P_SOAF))
        env.error($sformatf("lane %0d: %s sent %0d cycles after its link fell", lane, code == P_SOF ? "SOF" : "OPEN",
                            link_down_cycles));
      return;
    end
    link_down_cycles = 0;

    // A receive reset leaves the lane's transmitter running, so a BREAK it sends then is answered, although
    // its own receiver may miss the answer.
    if (!rst_rx_n) begin
      if (dw === prim(P_BREAK) && !break_waiting && !break_due) begin
        env.log($sformatf("lane %0d: BREAK from the lane during its receive reset", lane));
        start_break(0, "BREAK");
      end
      return;
    end

    // the synchronizer releases the transmitter a few cycles after the pin
    if (settle_cycles > 0) begin
      settle_cycles--;
      if (dw === prim(P_IDLE) || (!env.powered_up && dw === 36'h0))
        return;
    end

    if (is_prim(dw) && code == P_ALIGN) begin
      align_seen = 1;
      rx_since_align = 0;
      return;
    end
    rx_since_align++;
    if (align_seen && rx_since_align > 1024) begin
      env.error($sformatf("lane %0d: no ALIGN in 1,024 dwords", lane));
      align_seen = 0;
    end
    if (!is_data(dw) && !is_known_prim(dw)) begin
      env.error($sformatf("lane %0d: invalid dword %09h from the initiator", lane, dw));
      return;
    end

    // after its own BREAK the far side drops everything up to a BREAK
    if (break_waiting) begin
      if (is_prim(dw) && code == P_BREAK) begin
        break_waiting = 0;
        env.note_check("lane answers the far side's BREAK");
        env.log($sformatf("lane %0d: BREAK reply after %0.1f ns", lane, $realtime - break_sent_ns));
      end
      return;
    end

    // answer a BREAK in any state; one of its own still to go out counts as the answer
    if (is_prim(dw) && code == P_BREAK) begin
      env.log($sformatf("lane %0d: BREAK from the lane", lane));
      env.lane_break_ns[lane] = $realtime;
      if (env.lane_break_error)
        env.error($sformatf("lane %0d sent BREAK, so one of its waits ran out", lane));
      if (break_due)
        break_own = 0;
      else
        start_break(0, "BREAK");
      return;
    end

    if (rx_in_frame) begin
      if (is_data(dw)) begin
        rx_words.push_back(dw[31:0]);
        if (rx_words.size() > 300) begin
          env.error($sformatf("lane %0d: frame longer than 300 dwords", lane));
          rx_in_frame = 0;
        end
        return;
      end
      rx_in_frame = 0;
      if ((rx_address && code == P_EOAF) || (!rx_address && code == P_EOF))
        frame_end();
      else
        env.error($sformatf("lane %0d: primitive %06h inside a frame", lane, code));
      return;
    end

    if (is_data(dw)) begin
      env.error($sformatf("lane %0d: data dword outside a frame", lane));
      return;
    end

    case (code)
      P_IDLE: ;
      P_SOAF: begin
        rx_in_frame = 1;
        rx_address = 1;
        rx_words.delete();
        check_backoff();
        if (cfg.collide && conn == C_IDLE)
          collide_now = 1;
      end
      P_SOF: begin
        rx_in_frame = 1;
        rx_address = 0;
        rx_words.delete();
        sof_cycle = lane_cycles;
        if (conn != C_CONNECTED) begin
          env.error($sformatf("lane %0d: SOF outside a connection", lane));
          rx_in_frame = 0;
        end else if (granted <= 0)
          env.error($sformatf("lane %0d: frame sent without RRDY credit", lane));
        else
          granted--;
      end
      P_RRDY: begin
        if (conn == C_CONNECTED)
          credit++;
        else if ($realtime - close_ns > 200.0)
          stray("RRDY");
      end
      P_ACK, P_NAK: begin
        if (conn != C_CONNECTED || awaiting_ack.size() == 0)
          stray(code == P_ACK ? "ACK" : "NAK");
        else begin
          out_frame o = awaiting_ack.pop_front();
          env.cmds[o.cmd_key].frames_on_link--;
          if (code == P_ACK && o.bit_error)
            env.error($sformatf("lane %0d: initiator ACKed a frame with a CRC error", lane));
          if (code == P_NAK && !o.bit_error)
            env.error($sformatf("lane %0d: initiator NAKed a good frame", lane));
          if (code == P_ACK)
            env.target_frame_acked(peer, o);
          else
            env.target_requeue(peer, o);
        end
      end
      P_DONE: begin
        if (conn == C_CONNECTED)
          done_received = 1;
        else
          stray("DONE");
      end
      P_CLOSE: begin
        if (conn == C_CONNECTED) begin
          close_received = 1;
          if (close_sent)
            end_connection();
        end else
          stray("CLOSE");
      end
      P_OPEN_ACCEPT: begin
        if (conn == C_OPEN_SENT)
          start_connection();
        else
          env.error($sformatf("lane %0d: OPEN_ACCEPT with no OPEN sent", lane));
      end
      P_AIP: begin
        if (conn != C_OPEN_SENT)
          env.error($sformatf("lane %0d: AIP with no OPEN sent", lane));
      end
      default: begin
        if (is_reject(code) && conn == C_OPEN_SENT) begin
          peer.lane = -1;
          peer.open_after_ns = $realtime + 300.0;
          peer = null;
          conn = C_IDLE;
        end else
          env.error($sformatf("lane %0d: unexpected primitive %06h", lane, code));
      end
    endcase
  endfunction

  always @(negedge tx24_clk)
    if (rate_24g && cfg != null)
      receive(tx_data);

  always @(negedge tx12_clk)
    if (!rate_24g && cfg != null)
      receive(tx_data);

  initial begin
    while (env == null)
      #1;
    leg = lane < 4 ? 0 : 1;
    probe_rand = new(17 * lane + 5);
    cfg = env.lanes[lane];
  end

endmodule
