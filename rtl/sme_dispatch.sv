// Lane dispatcher of one leg
module sme_dispatch #(
  parameter int PREFETCH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // accepted XFER_RDY of this leg, for its progress entry
  input  logic             store_valid,
  output logic             store_ready,
  input  logic [7:0]       store_context,
  input  logic [23:0]      store_offset,
  input  logic [23:0]      store_length,
  input  logic [15:0]      store_transfer_tag,

  // burst of this leg, its XFER_RDY already stored, or a COMMAND frame
  // that waited for its lane, with its block address as the host address
  input  logic             xfr_valid,
  output logic             xfr_ready,
  input  logic             xfr_command,
  input  logic [7:0]       xfr_context,
  input  logic [47:0]      xfr_host_address,
  input  logic [23:0]      xfr_byte_count,
  input  logic [3:0]       xfr_target,

  // job handed back to the intake's map while its lane is busy, the
  // context from which the map's turn starts again, and a dispatch of the
  // intake on its way to this leg
  output logic             repark_valid,
  output logic             repark_first,
  input  logic             repark_busy,
  output logic [7:0]       repark_context,
  output logic             restart_valid,
  output logic [7:0]       restart_context,
  input  logic             dispatch_busy,
  // target whose held job waits for its busy lane
  output logic             waiting_valid,
  output logic [3:0]       waiting_target,

  // COMMAND frames of this leg
  input  logic             cmf_valid,
  output logic             cmf_ready,
  input  logic [7:0]       cmf_context,
  input  logic [3:0]       cmf_target,
  input  logic [31:0]      cmf_block_address,
  input  logic [23:0]      cmf_byte_count,

  input  logic [15:0][63:0] target_address,

  // drop of this leg, registered again here
  input  logic             drop_in_valid,
  input  logic [7:0]       drop_in_context,

  input  logic [3:0]       lane_ready,

  // job of a lane that lost its link, reported as an aborted frame
  output logic             abort_valid,
  input  logic             abort_taken,
  output logic             abort_command,
  output logic [7:0]       abort_context,

  // target query to the lanes and their answer, three edges after it loads
  output logic [63:0]      target_query,
  input  logic [3:0]       lane_target_connected,

  // staging entry lookup
  output logic             lookup_valid,
  output logic [7:0]       lookup_context,
  output logic [13:0]      lookup_chunk,
  output logic [47:0]      lookup_host_address,
  output logic [23:0]      lookup_byte_count,
  output logic             lookup_attach,
  input  logic             lookup_done,
  input  logic             lookup_blocked,
  input  logic [4:0]       lookup_entry,
  input  logic [31:0]      entry_ready,
  output logic             copy_pending,
  output logic             detach_valid,
  output logic [4:0]       detach_entry,
  output logic             detach_copied,

  // staging read grant
  output logic [7:0]       slot_request,
  output logic [7:0][9:0]  slot_address,
  output logic [7:0]       slot_last,
  output logic [7:0]       slot_epoch,
  input  logic [7:0]       grant,
  input  logic [3:0]       copy_done,
  input  logic [3:0]       copy_done_half,
  input  logic [3:0]       copy_done_epoch,

  // feeders
  output logic [3:0]       send_valid,
  output logic [3:0]       send_command,
  output logic [3:0][7:0]  send_context,
  output logic [3:0][23:0] send_offset,
  output logic [3:0][10:0] send_length,
  output logic [3:0]       send_half,
  output logic [3:0][15:0] send_tag,
  output logic [3:0][63:0] send_target_address,
  output logic [3:0][31:0] send_block_address,
  output logic [3:0][23:0] send_byte_count,
  input  logic [3:0]       send_start,
  input  logic [3:0]       send_end,

  output logic             burst_done_valid,
  input  logic             burst_done_ready,
  output logic [7:0]       burst_done_context
);

  typedef enum logic [1:0] {
    LANE_IDLE,
    LANE_BURST,
    LANE_COMMAND
  } lane_mode_t;

  logic        drop_valid;
  logic [7:0]  drop_context;

  // held XFER_RDY and COMMAND
  logic        xfr_held;
  logic        xfr_held_command;
  logic [7:0]  xfr_held_context;
  logic [47:0] xfr_held_host_address;
  logic [23:0] xfr_held_byte_count;
  logic [3:0]  xfr_held_target;
  logic        cmf_held;
  logic [7:0]  cmf_held_context;
  logic [3:0]  cmf_held_target;
  logic [31:0] cmf_held_block_address;
  logic [23:0] cmf_held_byte_count;

  // lane records
  lane_mode_t [3:0] mode;
  logic [3:0][7:0]  lane_context;
  logic [3:0][15:0] lane_tag;
  logic [3:0][63:0] lane_target_address;
  logic [3:0][47:0] lane_host_address;
  logic [3:0][23:0] lane_byte_count;
  logic [3:0]       cut_done;
  logic [3:0]       cut_inflight;
  logic [3:0]       fill_half;
  logic [3:0]       send_next_half;
  logic [3:0]       sending;
  logic [3:0]       sending_half;
  logic [3:0]       sending_last;
  logic [3:0]       command_sent;
  logic [3:0]       lane_dropped;
  logic [3:0]       connected;
  logic [3:0][3:0]  connected_target;
  logic [3:0]       done_pending;
  logic [3:0][7:0]  done_context;
  logic [1:0]       burst_done_lane;

  // lane choice
  logic [3:0]       lane_free;
  logic             xfr_lane_found;
  logic [1:0]       xfr_lane;
  logic             cmf_lane_found;
  logic [1:0]       cmf_lane;
  logic             turn;
  logic             take_xfr;
  logic             xfr_choice;
  logic [1:0]       xfr_choice_lane;
  logic             cmf_choice;
  logic [1:0]       cmf_choice_lane;
  logic             took;
  logic             take_cmf;
  logic [3:0]       connected_free;
  logic             xfr_answered;
  logic             cmf_answered;
  logic             xfr_lane_busy;
  logic             cmf_lane_busy;
  logic             query_target_held;
  logic             start_burst;

  // jobs that wait for a busy lane
  logic             xfr_stalled;
  logic             cmf_stalled;
  logic [5:0]       stall_wait;
  logic             repark_pending;
  logic             xfr_repark;
  logic             cmf_repark;
  logic             xfr_repark_due;
  logic             cmf_repark_due;
  logic             repark_dropped;
  logic [7:0]       repark_choice;
  logic             xfr_wait_due;
  logic             slot_same;
  logic             bounce_due;
  logic             bounce;
  logic             xfr_waited;
  logic             reload;
  logic             hold_xfr;
  logic [3:0]       lane_lost;
  logic             abort_go;
  logic [1:0]       abort_pick;
  logic [1:0]       abort_lane;

  // target query
  logic             query_command;
  logic [3:0]       query_wanted;
  logic             query_stale;
  logic             query_read;
  logic [3:0]       query_index;
  logic [2:0]       query_age;
  logic             query_settled;
  logic             query_found;

  // progress operations
  logic             op_ready;
  logic             op_valid;
  logic             op_start;
  logic             cut_go;
  logic [7:0]       op_context;
  logic [1:0]       op_lane;
  logic [3:0]       cut_wanted;
  logic             cut_any;
  logic [1:0]       cut_lane_pick;
  logic [1:0]       cut_pointer;
  logic             start_valid;
  logic [15:0]      start_tag;
  logic [13:0]      start_last_chunk;
  logic             cut_valid;
  logic [1:0]       cut_lane;
  logic [7:0]       cut_context;
  logic [23:0]      cut_offset;
  logic [10:0]      cut_length;
  logic [23:0]      cut_end;
  logic             cut_last;
  logic             fill_valid;
  logic             fill_chunk_end;

  // slot table
  logic [7:0]       slot_free;
  logic [7:0]       slot_filled;
  logic [7:0][23:0] slot_offset;
  logic [7:0][10:0] slot_length;
  logic [7:0]       slot_burst_last;
  // the lane of the slot selects its burst fields
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]       lookup_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             slot_lookup_valid;
  logic [7:0]       slot_lookup_context;
  logic [13:0]      slot_lookup_chunk;
  logic             slot_lookup_done;
  logic             slot_lookup_blocked;
  logic [7:0]       slot_waiting;

  // chunk prefetch
  logic [3:0][13:0] prefetch_chunk;
  logic [3:0][13:0] last_chunk;
  logic [3:0][13:0] cut_chunk;
  logic [3:0][13:0] prefetch_chunk_next;
  logic [3:0][13:0] cut_chunk_next;
  logic [3:0]       prefetch_window;
  logic [3:0]       prefetch_wanted;
  logic [3:0]       cut_started;
  logic             prefetch_any;
  logic [1:0]       prefetch_pick;
  logic             lookup_busy;
  logic             lookup_prefetch;
  logic [1:0]       prefetch_lane;

  // Take the drop a cycle after the data path boundary, so that every
  // compare against it starts from a register beside this leg.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= drop_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    drop_context <= drop_in_context;
  end

  // Hold one XFER_RDY and one COMMAND. A job behind the held one may be
  // sent back to the map instead of being taken.
  assign hold_xfr = xfr_valid && !xfr_held && (!reload || !slot_same);
  assign xfr_ready = hold_xfr || bounce;
  assign cmf_ready = !cmf_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfr_held <= 1'b0;
      cmf_held <= 1'b0;
    end else begin
      if (hold_xfr) begin
        xfr_held <= 1'b1;
      end else if (take_xfr || xfr_repark || (drop_valid && drop_context == xfr_held_context)) begin
        xfr_held <= 1'b0;
      end
      if (cmf_valid && cmf_ready) begin
        cmf_held <= 1'b1;
      end else if (take_cmf || cmf_repark || (drop_valid && drop_context == cmf_held_context)) begin
        cmf_held <= 1'b0;
      end
    end
  end

  // held words load on gated clocks
  logic xfr_held_clk;
  logic cmf_held_clk;

  sme_clock_gate u_xfr_gate (
    .clk         (clk),
    .enable      (hold_xfr),
    .test_enable (test_enable),
    .gated_clk   (xfr_held_clk)
  );

  sme_clock_gate u_cmf_gate (
    .clk         (clk),
    .enable      (cmf_valid && cmf_ready),
    .test_enable (test_enable),
    .gated_clk   (cmf_held_clk)
  );

  always_ff @(posedge xfr_held_clk) begin
    xfr_held_command <= xfr_command;
    xfr_held_context <= xfr_context;
    xfr_held_host_address <= xfr_host_address;
    xfr_held_byte_count <= xfr_byte_count;
    xfr_held_target <= xfr_target;
  end

  always_ff @(posedge cmf_held_clk) begin
    cmf_held_context <= cmf_context;
    cmf_held_target <= cmf_target;
    cmf_held_block_address <= cmf_block_address;
    cmf_held_byte_count <= cmf_byte_count;
  end

  // A job goes to the lane that reports a connection to its target, or else
  // to the lane last used for it, and waits while that lane is busy, so that
  // one target never sees two connections.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_free[lane] = mode[lane] == LANE_IDLE && lane_ready[lane] && !cut_inflight[lane]
                     && !(abort_valid && abort_lane == 2'(lane))
                     && slot_free[2*lane] && slot_free[2*lane+1];
    end
  end

  // A lane that loses its link while it holds a job fails that job with
  // an aborted frame, one lane at a time. The lane sends nothing more for
  // it and goes idle once the report is taken, or at the leg's drop. The
  // report reads the lane record, which takes no new job meanwhile.
  always_comb begin
    abort_pick = '0;
    for (int lane = 3; lane >= 0; lane--) begin
      lane_lost[lane] = mode[lane] != LANE_IDLE && !lane_ready[lane] && !lane_dropped[lane];
      if (lane_lost[lane]) begin
        abort_pick = 2'(lane);
      end
    end
  end

  assign abort_go = lane_lost != '0 && !abort_valid && !abort_taken;
  assign abort_command = mode[abort_lane] == LANE_COMMAND;
  assign abort_context = lane_context[abort_lane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_valid <= 1'b0;
    end else if (abort_go) begin
      abort_valid <= 1'b1;
    end else if (abort_taken) begin
      abort_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_go) begin
      abort_lane <= abort_pick;
    end
  end

  always_comb begin
    xfr_lane_found = 1'b0;
    xfr_lane = '0;
    cmf_lane_found = 1'b0;
    cmf_lane = '0;
    xfr_lane_busy = 1'b0;
    cmf_lane_busy = 1'b0;
    query_target_held = 1'b0;

    // any free lane, unconnected ones first
    for (int lane = 3; lane >= 0; lane--) begin
      if (lane_free[lane] && connected[lane]) begin
        xfr_lane_found = 1'b1;
        xfr_lane = 2'(lane);
        cmf_lane_found = 1'b1;
        cmf_lane = 2'(lane);
      end
    end
    for (int lane = 3; lane >= 0; lane--) begin
      if (lane_free[lane] && !connected[lane]) begin
        xfr_lane_found = 1'b1;
        xfr_lane = 2'(lane);
        cmf_lane_found = 1'b1;
        cmf_lane = 2'(lane);
      end
    end

    // the lane connected to the target, or nothing while it is busy
    for (int lane = 0; lane < 4; lane++) begin
      if (connected[lane] && connected_target[lane] == xfr_held_target) begin
        xfr_lane_found = lane_free[lane];
        xfr_lane = 2'(lane);
        xfr_lane_busy = !lane_free[lane];
      end
      if (connected[lane] && connected_target[lane] == cmf_held_target) begin
        cmf_lane_found = lane_free[lane];
        cmf_lane = 2'(lane);
        cmf_lane_busy = !lane_free[lane];
      end
      if (connected[lane] && connected_target[lane] == query_index && !lane_free[lane]) begin
        query_target_held = 1'b1;
      end
    end

    // A lane that reports a connection to the target comes before both,
    // unless another lane still holds a job for the target.
    if (lane_target_connected != '0 && !query_target_held) begin
      xfr_lane_found = connected_free != '0;
      cmf_lane_found = connected_free != '0;
      xfr_lane_busy = connected_free == '0;
      cmf_lane_busy = connected_free == '0;
      for (int lane = 3; lane >= 0; lane--) begin
        if (connected_free[lane]) begin
          xfr_lane = 2'(lane);
          cmf_lane = 2'(lane);
        end
      end
    end

    // nothing without the answer for the job's own target
    xfr_lane_found = xfr_lane_found && xfr_answered;
    cmf_lane_found = cmf_lane_found && cmf_answered;
  end

  // The query holds the target of one held job at a time. It turns to the
  // other job once the answer finds no lane for this one, so a job that
  // waits for a busy lane never holds back the other.
  assign connected_free = lane_target_connected & lane_free;
  assign query_settled = query_age[2];
  assign xfr_answered = query_settled && query_index == xfr_held_target;
  assign cmf_answered = query_settled && query_index == cmf_held_target;
  assign query_found = query_command ? cmf_lane_found : xfr_lane_found;
  assign query_wanted = query_command ? cmf_held_target : xfr_held_target;
  assign query_stale = (query_command ? cmf_held : xfr_held)
                    && (query_wanted != query_index || query_age == '0) && !query_read && !target_read_valid;

  // One new lane job a cycle, XFER_RDY and COMMAND in turn. Nothing of a
  // context is taken or cut in the cycle that drops it. A lane whose last
  // burst end is not yet taken by the intake takes no burst, so that it
  // never holds two.
  assign take_xfr = xfr_choice && xfr_held && op_ready && !took && lane_ready[xfr_choice_lane]
                 && !done_pending[xfr_choice_lane]
                 && (turn || !cmf_choice) && !(drop_valid && drop_context == xfr_held_context);
  assign take_cmf = cmf_choice && cmf_held && !took && lane_ready[cmf_choice_lane]
                 && !(take_xfr && xfr_choice_lane == cmf_choice_lane) && (!turn || !take_xfr)
                 && !(drop_valid && drop_context == cmf_held_context);

  // The lane choice is registered for timing. It is used only when no job
  // was taken in the cycle it was made, because only a take makes a free
  // lane busy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfr_choice <= 1'b0;
      cmf_choice <= 1'b0;
      took <= 1'b0;
    end else begin
      xfr_choice <= xfr_held && xfr_lane_found;
      cmf_choice <= cmf_held && cmf_lane_found;
      took <= take_xfr || take_cmf;
    end
  end

  always_ff @(posedge clk) begin
    xfr_choice_lane <= xfr_lane;
    cmf_choice_lane <= cmf_lane;
  end

  // A job that waits for the busy lane of its target goes back to the
  // intake's map after 64 cycles while another lane is free, so that it
  // never holds the jobs behind it. A burst goes back for a job behind it
  // that may find a free lane. A COMMAND goes back as soon as its lane is
  // found busy, since the splitter takes no write while it is held.
  //
  // A job behind it for the same target goes back instead, as soon as the
  // held job has waited 64 cycles, so that the map can offer the next one.
  // The jobs for one busy lane keep their turn: when a job that waited for
  // its lane is taken, the map offers next the job after it, and the job
  // that the intake took for the slot before that goes back if it is for
  // the same target. A job for another target is held instead, because it
  // can be a new burst that the map offered ahead of the waiting ones.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfr_stalled <= 1'b0;
      cmf_stalled <= 1'b0;
    end else begin
      if (!xfr_held) begin
        xfr_stalled <= 1'b0;
      end else if (xfr_answered) begin
        xfr_stalled <= xfr_lane_busy;
      end
      if (!cmf_held) begin
        cmf_stalled <= 1'b0;
      end else if (cmf_answered) begin
        cmf_stalled <= cmf_lane_busy;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !xfr_stalled) begin
      stall_wait <= '0;
    end else if (stall_wait != '1) begin
      stall_wait <= stall_wait + 6'd1;
    end
  end

  assign slot_same = xfr_valid && xfr_target == xfr_held_target;

  assign xfr_wait_due = xfr_held && xfr_stalled && stall_wait == '1 && !xfr_choice && lane_free != '0;
  assign bounce_due = slot_same && (reload || xfr_wait_due);
  assign xfr_repark_due = xfr_wait_due && xfr_valid && !slot_same;
  assign cmf_repark_due = cmf_held && cmf_stalled && !cmf_choice && lane_free != '0;

  // No job goes back once its drop has reached the intake's map, which
  // the intake sees only from the cycle it takes the job on.
  assign repark_choice = bounce_due ? xfr_context : xfr_repark_due ? xfr_held_context : cmf_held_context;
  assign repark_dropped = (drop_in_valid && drop_in_context == repark_choice)
                       || (drop_valid && drop_context == repark_choice);

  assign bounce = bounce_due && !repark_dropped && !repark_pending && !repark_busy;
  assign xfr_repark = xfr_repark_due && !bounce_due && !repark_dropped && !repark_pending && !repark_busy;
  assign cmf_repark = cmf_repark_due && !xfr_repark_due && !bounce_due && !repark_dropped && !repark_pending
                   && !repark_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repark_pending <= 1'b0;
      repark_first <= 1'b0;
    end else begin
      repark_pending <= xfr_repark || cmf_repark || bounce;
      repark_first <= xfr_repark && xfr_waited;
    end
  end

  assign repark_valid = repark_pending && !(drop_in_valid && drop_in_context == repark_context);

  always_ff @(posedge clk) begin
    repark_context <= repark_choice;
  end

  // turn of the map after a job that waited
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfr_waited <= 1'b0;
      reload <= 1'b0;
      restart_valid <= 1'b0;
    end else begin
      if (!xfr_held) begin
        xfr_waited <= 1'b0;
      end else if (xfr_stalled) begin
        xfr_waited <= 1'b1;
      end
      if ((take_xfr && xfr_waited && (xfr_valid || dispatch_busy)) || (restart_valid && dispatch_busy)) begin
        reload <= 1'b1;
      end else if (bounce || hold_xfr) begin
        reload <= 1'b0;
      end
      restart_valid <= take_xfr && xfr_waited;
    end
  end

  assign waiting_valid = xfr_held && xfr_stalled;
  assign waiting_target = xfr_held_target;

  // The held words stay for a cycle after the job leaves.
  assign restart_context = xfr_held_context;

  // Pick a lane to cut its next frame. A dropped lane cuts nothing more
  // while it finishes the frame it is sending.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      cut_wanted[lane] = mode[lane] == LANE_BURST && !lane_dropped[lane] && !cut_done[lane] && !cut_inflight[lane]
                      && slot_free[{lane[1:0], fill_half[lane]}];
    end
    cut_any = 1'b0;
    cut_lane_pick = '0;
    for (int step = 3; step >= 0; step--) begin
      if (cut_wanted[2'(cut_pointer + 2'(step))]) begin
        cut_any = 1'b1;
        cut_lane_pick = 2'(cut_pointer + 2'(step));
      end
    end
  end

  // Takes go first, then stores, then cuts. A store comes from the intake,
  // so it is kept off the take and its wide fanout.
  assign start_burst = take_xfr && !xfr_held_command;
  assign store_ready = op_ready && !start_burst;
  assign cut_go = cut_any && op_ready && !start_burst && !store_valid;
  assign op_valid = start_burst || store_valid || cut_any;
  assign op_start = start_burst;
  assign op_context = start_burst ? xfr_held_context : store_valid ? store_context : lane_context[cut_lane_pick];
  assign op_lane = start_burst ? xfr_choice_lane : cut_lane_pick;

  sme_progress u_progress (
    .clk              (clk),
    .rst_n            (rst_n),
    .op_ready         (op_ready),
    .op_valid         (op_valid),
    .op_store         (store_valid && !start_burst),
    .op_start         (op_start),
    .op_context       (op_context),
    .op_lane          (op_lane),
    .op_offset        (store_offset),
    .op_length        (store_length),
    .op_tag           (store_transfer_tag),
    .start_valid      (start_valid),
    .start_tag        (start_tag),
    .start_last_chunk (start_last_chunk),
    .cut_valid        (cut_valid),
    .cut_lane         (cut_lane),
    .cut_context      (cut_context),
    .cut_offset       (cut_offset),
    .cut_length       (cut_length),
    .cut_end          (cut_end),
    .cut_last         (cut_last)
  );

  // a frame copies out its chunk's entry when it reaches the chunk or write end
  assign fill_valid = cut_valid && mode[cut_lane] == LANE_BURST && !lane_dropped[cut_lane]
                   && !(drop_valid && drop_context == lane_context[cut_lane]);
  assign fill_chunk_end = cut_end[9:0] == '0 || cut_end == lane_byte_count[cut_lane];

  sme_slot_table u_slots (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .fill_valid      (fill_valid),
    .fill_slot       ({cut_lane, fill_half[cut_lane]}),
    .lane_context    (lane_context),
    .fill_offset     (cut_offset),
    .fill_length     (cut_length),
    .fill_burst_last (cut_last),
    .fill_chunk_end  (fill_chunk_end),
    .slot_free       (slot_free),
    .copy_pending    (copy_pending),
    .slot_waiting    (slot_waiting),
    .lookup_valid    (slot_lookup_valid),
    .lookup_slot     (lookup_slot),
    .lookup_context  (slot_lookup_context),
    .lookup_chunk    (slot_lookup_chunk),
    .lookup_done     (slot_lookup_done),
    .lookup_blocked  (slot_lookup_blocked),
    .lookup_entry    (lookup_entry),
    .entry_ready     (entry_ready),
    .detach_valid    (detach_valid),
    .detach_entry    (detach_entry),
    .detach_copied   (detach_copied),
    .slot_request    (slot_request),
    .slot_address    (slot_address),
    .slot_last       (slot_last),
    .slot_epoch      (slot_epoch),
    .grant           (grant),
    .copy_done       (copy_done),
    .copy_done_half  (copy_done_half),
    .copy_done_epoch (copy_done_epoch),
    .slot_filled     (slot_filled),
    .slot_offset     (slot_offset),
    .slot_length     (slot_length),
    .slot_burst_last (slot_burst_last),
    .send_start      (send_start),
    .send_start_half (send_next_half),
    .send_end        (send_end),
    .send_end_half   (sending_half),
    .drop_valid      (drop_valid),
    .drop_context    (drop_context)
  );

  // Fetch up to PREFETCH chunks past the last frame cut on each lane, and
  // only once the lane's latest frame has been looked up, so that the lane
  // still fetches in offset order.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      prefetch_wanted[lane] = mode[lane] == LANE_BURST && !lane_dropped[lane]
                           && cut_started[lane] && !cut_inflight[lane] && prefetch_window[lane]
                           && !slot_waiting[2*lane] && !slot_waiting[2*lane+1];
    end
    prefetch_any = 1'b0;
    prefetch_pick = '0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (prefetch_wanted[lane]) begin
        prefetch_any = 1'b1;
        prefetch_pick = 2'(lane);
      end
    end
  end

  // Hold one lookup, of a slot or a prefetch, until fetch answers it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_busy <= 1'b0;
      lookup_prefetch <= 1'b0;
      prefetch_lane <= '0;
    end else if (!lookup_busy) begin
      if (slot_lookup_valid) begin
        lookup_busy <= 1'b1;
        lookup_prefetch <= 1'b0;
      end else if (prefetch_any) begin
        lookup_busy <= 1'b1;
        lookup_prefetch <= 1'b1;
        prefetch_lane <= prefetch_pick;
      end
    end else if (lookup_done || lookup_blocked || !lookup_valid) begin
      lookup_busy <= 1'b0;
    end
  end

  // A lookup is withdrawn in the cycle its context is dropped, because
  // fetch commits only a lookup that was still offered the cycle before.
  assign lookup_valid = lookup_busy && (lookup_prefetch ? prefetch_wanted[prefetch_lane]
                                                          && !(drop_valid && drop_context == lane_context[prefetch_lane])
                                                        : slot_lookup_valid);
  assign lookup_attach = !lookup_prefetch;
  assign lookup_context = lookup_prefetch ? lane_context[prefetch_lane] : slot_lookup_context;
  assign lookup_chunk = lookup_prefetch ? prefetch_chunk[prefetch_lane] : slot_lookup_chunk;
  assign lookup_host_address = lane_host_address[lookup_prefetch ? prefetch_lane : lookup_slot[2:1]];
  assign lookup_byte_count = lane_byte_count[lookup_prefetch ? prefetch_lane : lookup_slot[2:1]];
  assign slot_lookup_done = lookup_busy && !lookup_prefetch && lookup_done;
  assign slot_lookup_blocked = lookup_busy && !lookup_prefetch && lookup_blocked;

  // Prefetch pointers, set when a burst's first offset is read back and
  // moved on by its frames and lookups
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      cut_chunk_next[lane] = cut_chunk[lane];
      prefetch_chunk_next[lane] = prefetch_chunk[lane];
      if (start_valid && cut_lane == 2'(lane)) begin
        cut_chunk_next[lane] = cut_offset[23:10];
        prefetch_chunk_next[lane] = cut_offset[23:10] + 14'd1;
      end else if (fill_valid && cut_lane == 2'(lane)) begin
        cut_chunk_next[lane] = cut_offset[23:10];
      end
      if (fill_valid && cut_lane == 2'(lane) && cut_offset[23:10] >= prefetch_chunk[lane]) begin
        prefetch_chunk_next[lane] = cut_offset[23:10] + 14'd1;
      end else if (lookup_busy && lookup_prefetch && prefetch_lane == 2'(lane) && lookup_done) begin
        prefetch_chunk_next[lane] = prefetch_chunk[lane] + 14'd1;
      end
    end
  end

  // Compare the new pointers before they are stored, so that the lookup
  // offered to fetch starts from a flag and not from two adders. A take
  // clears the flag, which is unused until the lane's first cut, and the
  // compare never waits for the held XFER_RDY.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if ((take_xfr && xfr_choice_lane == 2'(lane)) || (take_cmf && cmf_choice_lane == 2'(lane))) begin
        prefetch_window[lane] <= 1'b0;
      end else begin
        prefetch_window[lane] <= prefetch_chunk_next[lane] <= last_chunk[lane]
                              && prefetch_chunk_next[lane] <= cut_chunk_next[lane] + 14'(PREFETCH);
      end
      if (take_xfr && xfr_choice_lane == 2'(lane)) begin
        cut_started[lane] <= 1'b0;
      end else if (fill_valid && cut_lane == 2'(lane)) begin
        cut_started[lane] <= 1'b1;
      end
      cut_chunk[lane] <= cut_chunk_next[lane];
      prefetch_chunk[lane] <= prefetch_chunk_next[lane];
    end
  end

  // Fields of the frame being sent, or else of the next one, a COMMAND or
  // the next slot in order. A COMMAND keeps its block address in the host
  // address field of the lane. No frame starts in the cycle its context is
  // dropped, since the drop frees the slot that it would send.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic       half;
      logic [2:0] slot;
      half = (sending[lane] && !send_end[lane]) ? sending_half[lane] : send_next_half[lane];
      slot = {lane[1:0], half};
      send_command[lane] = mode[lane] == LANE_COMMAND;
      send_valid[lane] = ((mode[lane] == LANE_COMMAND && !command_sent[lane] && !lane_dropped[lane])
                       || (mode[lane] == LANE_BURST && !lane_dropped[lane] && slot_filled[{lane[1:0], send_next_half[lane]}]))
                      && !(drop_valid && drop_context == lane_context[lane]) && !target_pending[lane];
      send_context[lane] = lane_context[lane];
      send_offset[lane] = slot_offset[slot];
      send_length[lane] = slot_length[slot];
      send_half[lane] = half;
      send_tag[lane] = lane_tag[lane];
      send_target_address[lane] = lane_target_address[lane];
      send_block_address[lane] = lane_host_address[lane][31:0];
      send_byte_count[lane] = lane_byte_count[lane];
    end
  end

  // lane records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= {4{LANE_IDLE}};
      cut_done <= '0;
      cut_inflight <= '0;
      fill_half <= '0;
      send_next_half <= '0;
      sending <= '0;
      command_sent <= '0;
      lane_dropped <= '0;
      connected <= '0;
      done_pending <= '0;
      turn <= 1'b0;
      cut_pointer <= '0;
    end else begin
      if (take_xfr || take_cmf) begin
        turn <= !turn;
      end
      if (cut_go) begin
        cut_pointer <= cut_lane_pick + 2'd1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        logic drop_match;
        drop_match = drop_valid && drop_context == lane_context[lane] && mode[lane] != LANE_IDLE;

        // new job
        if (take_xfr && xfr_choice_lane == 2'(lane)) begin
          mode[lane] <= xfr_held_command ? LANE_COMMAND : LANE_BURST;
          command_sent[lane] <= 1'b0;
          cut_done[lane] <= 1'b0;
          fill_half[lane] <= 1'b0;
          send_next_half[lane] <= 1'b0;
          lane_dropped[lane] <= 1'b0;
          connected[lane] <= 1'b1;
          connected_target[lane] <= xfr_held_target;
        end else if (take_cmf && cmf_choice_lane == 2'(lane)) begin
          mode[lane] <= LANE_COMMAND;
          command_sent[lane] <= 1'b0;
          lane_dropped[lane] <= 1'b0;
          connected[lane] <= 1'b1;
          connected_target[lane] <= cmf_held_target;
        end else if (drop_match && (!sending[lane] || send_end[lane])) begin
          mode[lane] <= LANE_IDLE;
        end else if (drop_match) begin
          lane_dropped[lane] <= 1'b1;
        end else if (send_end[lane] && (lane_dropped[lane] || mode[lane] == LANE_COMMAND || sending_last[lane])) begin
          mode[lane] <= LANE_IDLE;
        end else if (abort_go && abort_pick == 2'(lane)) begin
          lane_dropped[lane] <= 1'b1;
        end else if (lane_dropped[lane] && abort_taken && abort_lane == 2'(lane) && !sending[lane]) begin
          mode[lane] <= LANE_IDLE;
        end

        // A lane that is not ready has lost its connection, and its target
        // goes to another lane.
        if (!lane_ready[lane]) begin
          connected[lane] <= 1'b0;
        end

        // cuts
        if (take_xfr && xfr_choice_lane == 2'(lane)) begin
          cut_inflight[lane] <= 1'b0;
        end else if (cut_go && cut_lane_pick == 2'(lane)) begin
          cut_inflight[lane] <= 1'b1;
        end else if (cut_valid && cut_lane == 2'(lane)) begin
          cut_inflight[lane] <= 1'b0;
        end
        if (fill_valid && cut_lane == 2'(lane) && !(take_xfr && xfr_choice_lane == 2'(lane))) begin
          fill_half[lane] <= !fill_half[lane];
          cut_done[lane] <= cut_last;
        end

        // sends
        if (send_start[lane]) begin
          sending[lane] <= 1'b1;
          sending_half[lane] <= send_next_half[lane];
          sending_last[lane] <= mode[lane] == LANE_BURST && slot_burst_last[{lane[1:0], send_next_half[lane]}];
          if (mode[lane] == LANE_COMMAND) begin
            command_sent[lane] <= 1'b1;
          end else if (!(take_xfr && xfr_choice_lane == 2'(lane))) begin
            send_next_half[lane] <= !send_next_half[lane];
          end
        end else if (send_end[lane]) begin
          sending[lane] <= 1'b0;
        end

        // burst done when its last DATA frame is taken
        if (send_end[lane] && sending_last[lane] && !lane_dropped[lane] && !drop_match) begin
          done_pending[lane] <= 1'b1;
          done_context[lane] <= lane_context[lane];
        end else if (burst_done_valid && burst_done_lane == 2'(lane)) begin
          done_pending[lane] <= 1'b0;
        end
      end
    end
  end

  // A new burst starts at the first slot of its lane. Each lane record
  // loads on its own gated clock. The transfer tag and last chunk follow
  // from the progress entry four cycles after the take, before the burst's
  // first frame is cut.
  for (genvar lane = 0; lane < 4; lane++) begin : g_record
    logic take_burst;
    logic record_clk;
    logic start_clk;

    assign take_burst = take_xfr && xfr_choice_lane == 2'(lane);

    sme_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (take_burst || (take_cmf && cmf_choice_lane == 2'(lane))),
      .test_enable (test_enable),
      .gated_clk   (record_clk)
    );

    sme_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (start_valid && cut_lane == 2'(lane)),
      .test_enable (test_enable),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      lane_tag[lane] <= start_tag;
      last_chunk[lane] <= start_last_chunk;
    end

    always_ff @(posedge record_clk) begin
      if (take_burst) begin
        lane_context[lane] <= xfr_held_context;
        lane_host_address[lane] <= xfr_held_host_address;
        lane_byte_count[lane] <= xfr_held_byte_count;
      end else begin
        lane_context[lane] <= cmf_held_context;
        lane_host_address[lane] <= {16'h0, cmf_held_block_address};
        lane_byte_count[lane] <= cmf_held_byte_count;
      end
    end
  end

  // The SAS address of a new job's target is copied from the table after
  // the take, one lane a cycle, through one table multiplexer per leg, in
  // three registered steps: choose the lane, read the table word, load the
  // lane record. The table sits far from the lane records, so each step
  // gets a cycle of its own. A lane starts no frame until its copy is
  // chosen, and the feeder reads the address from the second cycle after
  // its start, when the copy has landed. COMMAND lanes are chosen first.
  logic [3:0]  target_pending;
  logic        target_load;
  logic [1:0]  target_lane;
  logic [3:0]  target_index;
  logic        target_read_valid;
  logic [1:0]  target_read_lane;
  logic [3:0]  target_read_index;
  logic        target_word_valid;
  logic [1:0]  target_word_lane;
  logic [63:0] target_word;

  always_comb begin
    target_load = 1'b0;
    target_lane = '0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (target_pending[lane]) begin
        target_load = 1'b1;
        target_lane = 2'(lane);
      end
    end
    for (int lane = 3; lane >= 0; lane--) begin
      if (target_pending[lane] && mode[lane] == LANE_COMMAND) begin
        target_lane = 2'(lane);
      end
    end
    target_index = target_load ? connected_target[target_lane] : query_wanted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_pending <= '0;
      target_read_valid <= 1'b0;
      target_word_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if ((take_xfr && xfr_choice_lane == 2'(lane)) || (take_cmf && cmf_choice_lane == 2'(lane))) begin
          target_pending[lane] <= 1'b1;
        end else if (target_load && target_lane == 2'(lane)) begin
          target_pending[lane] <= 1'b0;
        end
      end
      target_read_valid <= target_load;
      target_word_valid <= target_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    target_read_lane <= target_lane;
    target_read_index <= target_index;
    target_word_lane <= target_read_lane;
  end

  // Read the table word on its own gated clock. The word is also the query
  // to the partitions, and the query reads the table in cycles that no lane
  // copy takes.
  logic target_word_clk;

  sme_clock_gate u_target_word_gate (
    .clk         (clk),
    .enable      (target_read_valid || query_read),
    .test_enable (test_enable),
    .gated_clk   (target_word_clk)
  );

  always_ff @(posedge target_word_clk) begin
    target_word <= target_address[target_read_index];
  end

  assign target_query = target_word;

  // Count the edges since the table word loaded. The answer reaches the lane
  // choice on the fourth, through the partition's input and output
  // registers and the top's boundary register, and the count stays at zero
  // until the first load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_command <= 1'b0;
      query_read <= 1'b0;
      query_index <= '0;
      query_age <= '0;
    end else begin
      query_read <= query_stale && !target_load;
      if (query_read || target_read_valid) begin
        query_index <= target_read_index;
        query_age <= 3'd1;
      end else if (query_age != '0 && !query_settled) begin
        query_age <= query_age + 3'd1;
      end
      if (!xfr_held) begin
        query_command <= 1'b1;
      end else if (!cmf_held) begin
        query_command <= 1'b0;
      end else if (query_settled && query_index == query_wanted && !query_found) begin
        query_command <= !query_command;
      end
    end
  end

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // a lane's copy is chosen before its feeder starts
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert ((target_pending & sending) == '0);
    end
  end

  // A leg is live from its COMMAND frame's take here until its drop, and
  // no burst is taken for a leg that is not live.
  logic [255:0] leg_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leg_live <= '0;
    end else begin
      if (cmf_valid && cmf_ready) begin
        leg_live[cmf_context] <= 1'b1;
      end
      if (drop_valid) begin
        leg_live[drop_context] <= 1'b0;
      end
      if (checks_on) begin
        assert (!take_xfr || leg_live[xfr_held_context])
          else $error("burst taken for context %0d after its leg was dropped", xfr_held_context);
      end
    end
  end

  // the query index names the table word just loaded
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && query_age == 3'd1) begin
      assert (target_word == target_address[query_index]);
    end
  end
`endif

  for (genvar lane = 0; lane < 4; lane++) begin : g_target
    logic target_clk;

    sme_clock_gate u_target_gate (
      .clk         (clk),
      .enable      (target_word_valid && target_word_lane == 2'(lane)),
      .test_enable (test_enable),
      .gated_clk   (target_clk)
    );

    always_ff @(posedge target_clk) begin
      lane_target_address[lane] <= target_word;
    end
  end

  // hand burst ends to the intake, one at a time
  always_comb begin
    burst_done_lane = '0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (done_pending[lane]) begin
        burst_done_lane = 2'(lane);
      end
    end
  end

  assign burst_done_valid = burst_done_ready && done_pending != '0;

  assign burst_done_context = done_context[burst_done_lane];

endmodule
