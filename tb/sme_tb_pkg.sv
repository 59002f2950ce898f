// Sataran-SME testbench models

package sme_tb_pkg;

  import sme_ref_pkg::*;

  // Reproducible random numbers, independent of the simulator's own generator
  class bench_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'h9E3779B9 ^ seed;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // Uniform in [low, high]
    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Per-leg fault that a target applies to one command
  typedef enum int {
    FAULT_NONE,
    FAULT_NAK_COMMAND,
    FAULT_NAK_DATA,
    FAULT_NO_ACK_COMMAND,
    FAULT_NO_ACK_DATA,
    FAULT_HOLD_LAST_DATA
  } fault_e;

  // One write as the firmware and the targets see it
  class bench_cmd extends write_cmd;
    int      id = 0;
    int      context_id = -1;
    int      expected_context = -1;
    int      timeout_epoch = 0;
    longint  leg_start_cycle[2] = '{-1, -1};
    longint  response_acked_cycle[2] = '{-1, -1};
    longint  command_ack_cycle[2] = '{-1, -1};
    longint  command_nak_cycle[2] = '{-1, -1};
    longint  completed_cycle = -1;
    bit      taken = 0;
    bit      completed = 0;
    bit      lost = 0;
    longint  taken_cycle = 0;
    longint  offered_cycle = -1;
    fault_e  fault[2] = '{default: FAULT_NONE};

    // DATA frame of the leg, counted from 1, that a DATA fault hits
    int      fault_frame[2] = '{1, 1};
    bit      command_frame_failed[2] = '{default: 0};
    bit      command_received[2] = '{default: 0};
    bit      data_done[2] = '{default: 0};
    int      bad_chunk = -1;
    int      late_frames_due = 0;
    bit      outcome_open = 0;
    bit      release_held = 0;
    real     released_ns = -1;
    real     last_frame_acked_ns = -1;
    int      xfer_rdys_acked[2] = '{0, 0};
    int      bursts_with_data[2] = '{0, 0};
    int      frames_unconfirmed = 0;
    int      frames_on_link = 0;
    completion result;

    // target timing of this write alone, and its checks
    real     xfer_delay_ns[2] = '{-1, -1};
    real     response_after_ns[2] = '{-1, -1};
    bit      no_late_data = 0;
    int      command_lane[2] = '{-1, -1};
    int      chunk_reads[int];

    function void expect_status(int leg, int status);
      allowed[leg] = 16'(1 << status);
    endfunction

    function void allow_status(int leg, int status);
      allowed[leg] |= 16'(1 << status);
    endfunction

    // XFER_RDYs that the initiator took in but never answered with DATA, so it must have dropped them
    function int xfer_rdys_unanswered();
      return xfer_rdys_acked[0] - bursts_with_data[0] + xfer_rdys_acked[1] - bursts_with_data[1];
    endfunction

    // The context stays quarantined unless each leg ended with a RESPONSE or lost its COMMAND frame
    function bit quarantines();
      for (int leg = 0; leg < 2; leg++) begin
        int s = result.leg_status[leg];
        if (s <= ST_CHECK_CONDITION)
          continue;
        if ((s == ST_REJECT_PERMANENT || s == ST_RETRIES_EXHAUSTED) && !command_received[leg])
          continue;
        if (s == ST_NAK && command_frame_failed[leg])
          continue;
        return 1;
      end
      return 0;
    endfunction
  endclass

  // A frame waiting to go from a target to the initiator
  class out_frame;
    ssp_frame frame;
    real      queued_ns = 0.0;
    int       cmd_key = 0;
    bit       late = 0;
    bit       bit_error = 0;
  endclass

  // A command as one target holds it
  class target_cmd;
    bench_cmd    cmd;
    int          leg = 0;
    logic [15:0] tag = '0;
    logic [15:0] tptt = '0;
    int          next_offset = 0;
    int          burst_end = 0;
    int          burst_lane = -1;
    int          state = 0;
    bit          failed = 0;
    bit          dead = 0;
    real         ready_ns = 0.0;
    real         stray_response_ns = -1;
    int          data_frames = 0;
    bit          cut_by_switch = 0;
    bit          burst_data_seen = 0;
    real         early_response_ns = -1;
  endclass

  localparam int TC_WAIT_GRANT = 0;
  localparam int TC_BURST      = 1;
  localparam int TC_RESPOND    = 2;
  localparam int TC_DONE       = 3;

  class target_model;
    int          index = 0;
    int          leg = -1;
    logic [63:0] sas = '0;
    logic [15:0] awt = '0;

    // behaviour
    logic [23:0] reject_kind = '0;
    int          reject_percent = 0;
    bit          silent_xfer = 0;
    bit          silent_resp = 0;
    real         late_ns = 0.0;
    logic [7:0]  scsi_status = '0;
    int          burst_bytes = 1 << 30;
    int          sector = 0;
    int          max_bursts = 1;
    bit          lifo = 0;
    bit          serial = 0;
    bit          wait_partner = 0;
    real         xfer_delay_ns = 30;
    real         resp_delay_ns = 30;
    real         respond_after_nak_ns = 0.0;
    bit          eager = 0;
    bit          random_bursts = 0;
    int          hold_xfer_commands = 0;
    int          extra_xfer_dwords = 0;
    int          extra_response_dwords = 0;

    // at most one XFER_RDY in each interval, 0 for no limit
    real         grant_interval_ns = 0.0;

    // end each write between bursts with its RESPONSE and grant no more bursts
    bit          wind_down = 0;

    // connections that the target opens or closes itself
    bit          done_when_idle = 0;
    int          open_lane = -1;
    bit          open_empty = 0;
    bit          keep_connection = 0;

    // state
    target_cmd   active[$];
    out_frame    out_q[$];
    int          lane = -1;
    real         open_after_ns = 0.0;
    int          bursts_open = 0;
    int          next_tptt = 0;
    real         next_grant_ns = 0.0;
    int          frames_received = 0;
    int          data_frames = 0;
    int          last_data_context = -1;
    logic [7:0]  data_lanes = '0;
    int          rejects_sent = 0;
    real         connected_ns = -1;
    bench_cmd    tptt_owner[int];

    function new(int index);
      this.index = index;
      sas = TARGET_SAS_BASE + 64'(index);
      next_tptt = 16'h0100 * (index + 1);
    endfunction

    function target_cmd find(logic [15:0] tag);
      foreach (active[i])
        if (active[i].tag == tag && !active[i].dead)
          return active[i];
      return null;
    endfunction

    // Status that this target gives a leg that meets no fault
    function int planned_status();
      if (reject_kind != 0 && reject_is_permanent(reject_kind))
        return ST_REJECT_PERMANENT;
      if (reject_kind != 0 && reject_percent >= 100)
        return ST_RETRIES_EXHAUSTED;
      if (silent_xfer)
        return ST_XFER_RDY_TIMEOUT;
      if (silent_resp)
        return ST_RESPONSE_TIMEOUT;
      return response_status(scsi_status);
    endfunction

    // Firmware has aborted the command at the target, so drop it and anything queued for it
    function void abort(logic [15:0] tag);
      target_cmd tc = find(tag);
      if (tc == null)
        return;
      if (tc.state == TC_BURST)
        bursts_open--;
      tc.dead = 1;
      for (int i = out_q.size() - 1; i >= 0; i--)
        if (out_q[i].cmd_key == tc.cmd.id && !out_q[i].late)
          out_q.delete(i);
    endfunction

    function void retire(target_cmd tc);
      foreach (active[i])
        if (active[i] == tc) begin
          active.delete(i);
          return;
        end
    endfunction
  endclass

  // Link and expander settings of one lane
  class lane_config;
    real ack_delay_ns = 60;
    real open_delay_ns = 80;
    int  aip_count = 1;
    int  initial_credit = 4;
    int  rrdy_delay_percent = 0;
    real rrdy_delay_max_ns = 0.0;
    int  bit_error_percent = 0;
    bit  collide = 0;

    // far-side waits for an OPEN answer and for a BREAK reply, and the delay of its own BREAK reply
    real open_timeout_ns = 4000;
    real break_timeout_ns = 500;
    real break_reply_delay_ns = 0.0;

    // BREAKs of the far side's own, to see that the lane answers them
    int  open_break_percent = 0;
    real idle_break_ns = 0.0;
  endclass

  class bench_env;
    bench_random  rand_gen;
    string        test;
    int           errors = 0;
    int           checks_run[string];

    target_model  targets[16];
    lane_config   lanes[8];
    logic [63:0]  initiator_sas = INITIATOR_SAS;

    bench_cmd     cmds[$];
    bench_cmd     by_lba[int];
    bench_cmd     by_tag[int];
    bench_cmd     context_owner[256];

    // core-side timing: drive this long after the rising edge, sample this long after it
    real          core_period_ns = 0.952;
    real          drive_ns = 0.1;
    real          sample_ns = 0.7;
    longint       core_cycle = 0;
    bit           powered_up = 0;
    real          core_reset_end_ns = -1;

    // AXI memory
    int           ar_ready_percent = 100;
    int           r_valid_percent = 100;
    int           axi_latency_min = 20;
    int           axi_latency_max = 120;
    logic [47:0]  axi_error_beats[$];
    int           axi_error_beats_sent = 0;

    // node 0 timeouts in ticks, and a count of their changes
    int           xfer_ticks = 256;
    int           response_ticks = 256;
    int           timeout_epoch = 0;

    // firmware
    int           cmd_gap_max = 0;
    int           cpl_ready_percent = 100;
    int           max_outstanding = 64;

    // figures
    int           lane_frame_cycles = 0;
    int           frame_intervals = 0;
    int           awaiting_ack_max[8] = '{default: 0};
    int           collisions_won = 0;
    int           collisions_lost = 0;
    int           rejects_sent[8] = '{default: 0};
    int           naks_sent[8] = '{default: 0};
    int           crc_errors_sent[8] = '{default: 0};
    int           late_frames_sent = 0;
    int           breaks_answered[8] = '{default: 0};
    int           breaks_sent[8] = '{default: 0};

    // the lane must answer every BREAK of the far side's own
    bit           break_check = 1;

    // the lane must wait 128 lane_clk cycles after a rejection
    bit           backoff_check = 1;
    bit           break_missed = 0;

    // checks of some runs only
    bit           late_read_check = 0;
    bit           link_down_check = 0;
    bit           lane_break_error = 0;
    bit           stop_on_error = 0;

    // read data withheld between these times
    real          r_hold_from_ns = -1;
    real          r_hold_until_ns = -1;

    // COMMAND frames ACKed by the targets, and when the last ACK leaves
    int           commands_acked = 0;
    real          last_command_ack_ns = 0.0;

    // a held NAK goes out from this time, and the lane's last BREAK of its own
    real          held_answer_ns = 1.0e18;
    real          lane_break_ns[8] = '{default: -1.0};

    function new(int seed, string test);
      rand_gen = new(seed);
      this.test = test;
      foreach (targets[i])
        targets[i] = new(i);
      foreach (lanes[i])
        lanes[i] = new();
    endfunction

    function void error(string what);
      errors++;
      $display("ERROR %0t: %s", $realtime, what);
    endfunction

    bit           trace = 0;

    function void log(string what);
      if (trace)
        $display("%0t: %s", $realtime, what);
    endfunction

    function void note_check(string name);
      checks_run[name]++;
    endfunction

    function int leg_of_lane(int lane);
      return lane < 4 ? 0 : 1;
    endfunction

    function target_model target_by_sas(logic [63:0] address);
      foreach (targets[i])
        if (targets[i].sas == address)
          return targets[i];
      return null;
    endfunction

    function int outstanding();
      int n = 0;
      foreach (cmds[i])
        if (cmds[i].taken && !cmds[i].completed && !cmds[i].lost)
          n++;
      return n;
    endfunction

    // Build a write with the expected outcome given by its two targets
    function bench_cmd new_cmd(int target_a, int target_b, int bytes);
      bench_cmd c = new();
      logic [47:0] region = 48'h0100_0000_0000 + 48'(cmds.size()) * 48'h0100_0000;
      c.id = cmds.size();
      c.addr = region + 48'(rand_gen.range(0, 127) * 32);
      c.count = 24'(bytes);
      c.target_a = 4'(target_a);
      c.target_b = 4'(target_b);
      c.fw_tag = 16'(c.id + 16'h1000);
      c.lba = 32'h0004_0000 + 32'(c.id) * 32'h100;
      c.expect_status(0, targets[target_a].planned_status());
      c.expect_status(1, targets[target_b].planned_status());
      c.scsi[0] = targets[target_a].silent_resp ? 8'h0 : targets[target_a].scsi_status;
      c.scsi[1] = targets[target_b].silent_resp ? 8'h0 : targets[target_b].scsi_status;
      cmds.push_back(c);
      by_lba[int'(c.lba)] = c;
      by_tag[int'(c.fw_tag)] = c;
      return c;
    endfunction

    // Plan an AXI error on the beat at this offset of a write
    function void plan_read_error(bench_cmd c, int offset);
      logic [47:0] beat = (c.addr + 48'(offset)) & ~48'h1F;
      axi_error_beats.push_back(beat);
      c.bad_chunk = offset / 1024;
      c.expect_status(0, ST_READ_ERROR);
      c.expect_status(1, ST_READ_ERROR);
    endfunction

    function bit is_error_beat(logic [47:0] beat);
      foreach (axi_error_beats[i])
        if (axi_error_beats[i] == beat)
          return 1;
      return 0;
    endfunction

    // Payload dwords past the documented ones carry a pattern, so that a parser that reads them shows it
    function void pad_payload(ssp_frame f, int dwords);
      for (int i = 0; i < dwords; i++)
        f.payload.push_back(32'hA5C3_0F00 + 32'(i));
    endfunction

    // Target side: a frame from the initiator arrived on a lane; returns 0 ACK, 1 NAK, 2 no answer, 3 held NAK
    function int target_receive(target_model t, int lane, ssp_frame f);
      target_cmd tc;
      bench_cmd c;
      int leg = leg_of_lane(lane);
      t.frames_received++;
      if (f.dst != t.sas[23:0] || f.src != initiator_sas[23:0])
        error($sformatf("target %0d lane %0d: hashed addresses %06h/%06h", t.index, lane, f.dst, f.src));
      if (f.tag[15:8] != 0)
        error($sformatf("target %0d: tag %04h has a nonzero high byte", t.index, f.tag));

      if (f.ftype == FT_COMMAND) begin
        if (f.tptt != 16'hFFFF || f.offset != 0 || f.payload.size() != 2) begin
          error($sformatf("target %0d: malformed COMMAND %s", t.index, f.describe()));
          return 0;
        end
        if (!by_lba.exists(int'(f.payload[0]))) begin
          error($sformatf("target %0d: COMMAND with unknown LBA %08h", t.index, f.payload[0]));
          return 0;
        end
        c = by_lba[int'(f.payload[0])];
        if (f.payload[1] != 32'(c.count))
          error($sformatf("target %0d: COMMAND byte count %0d, expected %0d", t.index, f.payload[1], c.count));
        if ((leg == 0 ? c.target_a : c.target_b) != t.index)
          error($sformatf("target %0d: COMMAND of write %0d on the wrong leg or target", t.index, c.id));
        if (c.lost)
          error($sformatf("target %0d: COMMAND of write %0d lost in a core reset", t.index, c.id));
        if (c.context_id >= 0 && c.context_id != f.tag[7:0])
          error($sformatf("write %0d: context %0d on one leg, %0d on the other", c.id, c.context_id, f.tag[7:0]));
        c.context_id = f.tag[7:0];
        if (c.expected_context >= 0 && c.expected_context != int'(f.tag[7:0]))
          error($sformatf("write %0d: COMMAND in context %0d, but only context %0d was free", c.id, f.tag[7:0],
                          c.expected_context));
        tc = t.find(f.tag);
        if (tc != null) begin
          error($sformatf("target %0d: context %0d reused while write %0d is still open", t.index,
                          f.tag[7:0], tc.cmd.id));
          tc.dead = 1;
        end
        note_check("transfer tag");
        c.command_lane[leg] = lane;
        if (c.fault[leg] == FAULT_NAK_COMMAND) begin
          c.command_frame_failed[leg] = 1;
          return 1;
        end
        c.leg_start_cycle[leg] = core_cycle;
        c.command_received[leg] = 1;
        tc = new();
        tc.cmd = c;
        tc.leg = leg;
        tc.tag = f.tag;
        tc.tptt = 16'(t.next_tptt++);
        tc.ready_ns = $realtime + (c.xfer_delay_ns[leg] >= 0 ? c.xfer_delay_ns[leg] : t.xfer_delay_ns);
        if (c.response_after_ns[leg] >= 0)
          tc.early_response_ns = $realtime + c.response_after_ns[leg];
        tc.state = TC_WAIT_GRANT;
        t.active.push_back(tc);
        t.tptt_owner[int'(tc.tptt)] = c;
        if (t.silent_xfer && t.late_ns > 0)
          c.late_frames_due++;
        if (c.fault[leg] == FAULT_NO_ACK_COMMAND) begin
          tc.failed = 1;
          return 2;
        end
        commands_acked++;
        last_command_ack_ns = $realtime + lanes[lane].ack_delay_ns;
        return 0;
      end

      if (f.ftype == FT_DATA) begin
        int bytes = f.payload.size() * 4;
        t.data_frames++;
        t.last_data_context = f.tag[7:0];
        t.data_lanes[lane] = 1'b1;
        if (t.tptt_owner.exists(int'(f.tptt))) begin
          c = t.tptt_owner[int'(f.tptt)];
          if (c.no_late_data && (c.completed || c.response_acked_cycle[leg] >= 0)) begin
            error($sformatf("target %0d lane %0d: DATA at offset %0d of write %0d, tag %04h, after its leg ended",
                            t.index, lane, f.offset, c.id, f.tptt));
            return 0;
          end
        end
        tc = t.find(f.tag);
        if (tc == null) begin
          error($sformatf("target %0d lane %0d: DATA for no open write, %s", t.index, lane, f.describe()));
          return 0;
        end
        c = tc.cmd;
        if (tc.failed)
          return 0;
        if (c.lost && core_reset_end_ns >= 0)
          error($sformatf("target %0d: DATA of write %0d after the core reset that lost it", t.index, c.id));
        if (f.tptt != tc.tptt)
          error($sformatf("target %0d write %0d: transfer tag %04h, expected %04h", t.index, c.id, f.tptt, tc.tptt));
        if (tc.state != TC_BURST) begin
          error($sformatf("target %0d write %0d: DATA at %0d with no XFER_RDY open", t.index, c.id, f.offset));
          return 0;
        end
        if (f.offset != 32'(tc.next_offset))
          error($sformatf("target %0d write %0d: DATA offset %0d, expected %0d", t.index, c.id, f.offset, tc.next_offset));
        if (bytes != data_frame_bytes(tc.next_offset, tc.burst_end))
          error($sformatf("target %0d write %0d: DATA at %0d has %0d bytes, expected %0d", t.index, c.id,
                          f.offset, bytes, data_frame_bytes(tc.next_offset, tc.burst_end)));
        if (tc.burst_lane >= 0 && tc.burst_lane != lane)
          error($sformatf("target %0d write %0d: burst moved from lane %0d to lane %0d", t.index, c.id,
                          tc.burst_lane, lane));
        tc.burst_lane = lane;
        if (c.bad_chunk >= 0 && int'(f.offset) / 1024 <= c.bad_chunk &&
            (int'(f.offset) + bytes - 1) / 1024 >= c.bad_chunk)
          error($sformatf("write %0d: the chunk with a read error was sent", c.id));
        foreach (f.payload[j])
          if (f.payload[j] != c.data_at(int'(f.offset) + 4 * j)) begin
            error($sformatf("target %0d write %0d: data at offset %0d is %08h, expected %08h", t.index, c.id,
                            int'(f.offset) + 4 * j, f.payload[j], c.data_at(int'(f.offset) + 4 * j)));
            break;
          end
        note_check("data and offset order");
        tc.data_frames++;
        if (!tc.burst_data_seen) begin
          tc.burst_data_seen = 1;
          c.bursts_with_data[leg]++;
        end
        if (c.fault[leg] == FAULT_NAK_DATA && tc.data_frames == c.fault_frame[leg]) begin
          tc.failed = 1;
          if (t.respond_after_nak_ns > 0) begin
            tc.stray_response_ns = $realtime + t.respond_after_nak_ns;
            c.late_frames_due++;
          end
          return 1;
        end
        if (c.fault[leg] == FAULT_NO_ACK_DATA && tc.data_frames == c.fault_frame[leg]) begin
          tc.failed = 1;
          return 2;
        end
        tc.next_offset = int'(f.offset) + bytes;
        if (tc.next_offset >= tc.burst_end) begin
          c.leg_start_cycle[leg] = core_cycle;
          t.bursts_open--;
          tc.burst_lane = -1;
          if (tc.next_offset >= int'(c.count)) begin
            tc.state = TC_RESPOND;
            tc.ready_ns = $realtime + t.resp_delay_ns;
            c.data_done[leg] = 1;
            if (t.silent_resp && t.late_ns > 0)
              c.late_frames_due++;
          end else begin
            tc.state = TC_WAIT_GRANT;
            tc.ready_ns = $realtime + t.xfer_delay_ns;
          end
        end

        // The target takes the last frame and goes on to its RESPONSE, but its NAK waits for held_answer_ns.
        if (c.fault[leg] == FAULT_HOLD_LAST_DATA && tc.state == TC_RESPOND)
          return 3;
        return 0;
      end

      error($sformatf("target %0d: unexpected frame from the initiator, %s", t.index, f.describe()));
      return 0;
    endfunction

    // Target side: queue XFER_RDY and RESPONSE frames that are due
    function void target_poll(target_model t);
      real now = $realtime;
      target_cmd pick;
      out_frame o;
      bit held;
      if (t.leg < 0)
        return;

      // send a RESPONSE that the write asks for ahead of its data
      foreach (t.active[i]) begin
        target_cmd tc = t.active[i];
        if (tc.dead || tc.failed || tc.state == TC_DONE || tc.early_response_ns < 0 || now < tc.early_response_ns)
          continue;
        if (tc.state == TC_BURST)
          t.bursts_open--;
        o = new();
        o.frame = make_response(t.sas, tc.tag, tc.tptt, t.scsi_status);
        o.frame.dst = initiator_sas[23:0];
        pad_payload(o.frame, t.extra_response_dwords);
        o.cmd_key = tc.cmd.id;
        o.queued_ns = now;
        t.out_q.push_back(o);
        tc.state = TC_DONE;
        tc.early_response_ns = -1;
      end

      // answer each write that has no burst open
      if (t.wind_down)
        foreach (t.active[i]) begin
          target_cmd tc = t.active[i];
          if (!tc.dead && !tc.failed && tc.state == TC_WAIT_GRANT && tc.early_response_ns < 0)
            tc.early_response_ns = now;
        end

      // hold XFER_RDYs until every COMMAND frame is ACKed
      held = t.hold_xfer_commands > 0 && (commands_acked < t.hold_xfer_commands || now < last_command_ack_ns);

      // grant the next burst
      if (t.bursts_open < t.max_bursts && !t.silent_xfer && !held && !t.wind_down && now >= t.next_grant_ns) begin
        pick = null;
        foreach (t.active[i]) begin
          target_cmd tc = t.active[i];
          if (tc.dead || tc.failed || tc.state != TC_WAIT_GRANT || tc.ready_ns > now)
            continue;
          if (t.wait_partner && !tc.cmd.data_done[1 - tc.leg] && tc.cmd.allowed[1 - tc.leg][ST_GOOD])
            continue;
          if (pick == null || t.lifo)
            pick = tc;
        end

        // a serial target finishes the write it started, or else takes the newest (lifo) or oldest
        if (t.serial) begin
          target_cmd started = null;
          target_cmd chosen = null;
          foreach (t.active[i]) begin
            target_cmd tc = t.active[i];
            if (tc.dead || tc.failed || tc.state == TC_RESPOND || tc.state == TC_DONE)
              continue;
            if (tc.next_offset > 0 || tc.state == TC_BURST)
              started = tc;
            if (chosen == null || t.lifo)
              chosen = tc;
          end
          if (started != null)
            chosen = started;
          pick = chosen != null && chosen.state == TC_WAIT_GRANT && chosen.ready_ns <= now ? chosen : null;
        end
        if (pick != null) begin
          int remaining = int'(pick.cmd.count) - pick.next_offset;
          int length = remaining < t.burst_bytes ? remaining : t.burst_bytes;
          if (t.sector > 0 && length < remaining && length >= t.sector)
            length = length / t.sector * t.sector;
          if (t.random_bursts)
            length = 4 * rand_gen.range(1, length / 4);
          pick.burst_end = pick.next_offset + length;
          pick.state = TC_BURST;
          pick.burst_data_seen = 0;
          t.bursts_open++;
          o = new();
          o.frame = make_xfer_rdy(t.sas, pick.tag, pick.tptt, pick.next_offset, length);
          o.frame.dst = initiator_sas[23:0];
          pad_payload(o.frame, t.extra_xfer_dwords);
          o.cmd_key = pick.cmd.id;
          o.queued_ns = now;
          t.out_q.push_back(o);
          t.next_grant_ns = now + t.grant_interval_ns;
        end
      end

      // late XFER_RDY of a silent target, after its leg timed out
      foreach (t.active[i]) begin
        target_cmd tc = t.active[i];
        if (tc.dead || tc.state != TC_WAIT_GRANT || !t.silent_xfer || t.late_ns <= 0)
          continue;
        if (now < tc.ready_ns + t.late_ns)
          continue;
        o = new();
        o.frame = make_xfer_rdy(t.sas, tc.tag, tc.tptt, 0, tc.cmd.count);
        o.frame.dst = initiator_sas[23:0];
        o.cmd_key = tc.cmd.id;
        o.late = 1;
        o.queued_ns = now;
        t.out_q.push_back(o);
        tc.state = TC_DONE;
      end

      // CHECK CONDITION for a write whose DATA frame the target refused, after its leg has ended
      foreach (t.active[i]) begin
        target_cmd tc = t.active[i];
        if (tc.dead || tc.stray_response_ns < 0 || now < tc.stray_response_ns)
          continue;
        o = new();
        o.frame = make_response(t.sas, tc.tag, tc.tptt, 8'h02);
        o.frame.dst = initiator_sas[23:0];
        o.cmd_key = tc.cmd.id;
        o.late = 1;
        o.queued_ns = now;
        t.out_q.push_back(o);
        tc.stray_response_ns = -1;
      end

      // RESPONSE, on time or late
      foreach (t.active[i]) begin
        target_cmd tc = t.active[i];
        if (tc.dead || tc.failed || tc.state != TC_RESPOND)
          continue;
        if (t.silent_resp && (t.late_ns <= 0 || now < tc.ready_ns + t.late_ns))
          continue;
        if (now < tc.ready_ns)
          continue;
        o = new();
        o.frame = make_response(t.sas, tc.tag, tc.tptt, t.scsi_status);
        o.frame.dst = initiator_sas[23:0];
        pad_payload(o.frame, t.extra_response_dwords);
        o.cmd_key = tc.cmd.id;
        o.late = t.silent_resp;
        o.queued_ns = now;
        t.out_q.push_back(o);
        tc.state = TC_DONE;
      end
    endfunction

    // Target side: the initiator ACKed a frame
    function void target_frame_acked(target_model t, out_frame o);
      bench_cmd c = cmds[o.cmd_key];
      target_cmd tc;
      c.last_frame_acked_ns = $realtime;
      if (o.late) begin
        c.late_frames_due--;
        late_frames_sent++;
      end else if (o.frame.ftype == FT_XFER_RDY)
        c.xfer_rdys_acked[t.leg]++;
      if (o.frame.ftype == FT_RESPONSE && !o.late) begin
        c.response_acked_cycle[t.leg] = core_cycle;
        tc = t.find(o.frame.tag);
        if (tc != null && tc.cmd == c)
          t.retire(tc);
      end
    endfunction

    // Target side: a frame was NAKed or cut off, so send it again
    function void target_requeue(target_model t, out_frame o);
      t.out_q.push_front(o);
    endfunction

    // Target side: the connection dropped before the frame was answered
    function void target_frame_unconfirmed(target_model t, out_frame o);
      bench_cmd c = cmds[o.cmd_key];
      if (o.frame.ftype == FT_RESPONSE || o.late) begin
        t.out_q.push_front(o);
        return;
      end
      // The initiator may or may not hold this XFER_RDY, and resending it could repeat a burst
      c.allow_status(t.leg, ST_XFER_RDY_TIMEOUT);
      c.frames_unconfirmed++;
    endfunction
  endclass

  bench_env env;

endpackage
