// Received frame intake
module sme_rx_intake
  import sme_pkg::*;
  import sme_context_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic [15:0]                now_tick,

  // received frames of every lane
  input  logic [LANES-1:0]           rxf_valid,
  output logic [LANES-1:0]           rxf_ready,
  input  logic [LANES-1:0][31:0]     rxf_data,
  input  logic [LANES-1:0]           rxf_sof,
  input  logic [LANES-1:0]           rxf_eof,

  // last DATA frame of a burst handed to its lane
  input  logic [1:0]                 burst_done_valid,
  output logic [1:0]                 burst_done_ready,
  input  logic [1:0][7:0]            burst_done_context,

  // legs dropped by a row write
  input  logic                       drop_valid,
  input  logic [7:0]                 drop_context,
  input  logic [1:0]                 drop_legs,

  // run-time row
  output logic                       row_request_valid,
  output logic                       row_request_write,
  output logic                       row_request_peek,
  output logic [7:0]                 row_request_context,
  output context_row_t               row_request_row,
  output logic [1:0]                 row_request_drop,
  input  logic                       row_request_grant,
  output logic                       row_release,
  input  logic                       row_read_valid,
  input  logic                       row_read_busy,
  input  context_row_t               row_read,

  // command half
  output logic                       command_read_valid,
  input  logic                       command_read_grant,
  output logic [7:0]                 command_read_context,
  input  logic                       command_read_data_valid,
  output logic                       command_read_block,
  input  logic [95:0]                command_read_data,

  // accepted XFER_RDYs, kept in their leg's progress table
  output logic [1:0]                 store_valid,
  input  logic [1:0]                 store_ready,
  output logic [7:0]                 store_context,
  output logic [23:0]                store_offset,
  output logic [23:0]                store_length,
  output logic [15:0]                store_transfer_tag,

  // bursts handed to the transfer logic, and COMMAND frames that waited
  output logic [1:0]                 xfr_valid,
  input  logic [1:0]                 xfr_ready,
  output logic [1:0]                 xfr_command,
  output logic [1:0][7:0]            xfr_context,
  output logic [1:0][47:0]           xfr_host_address,
  output logic [1:0][23:0]           xfr_byte_count,
  output logic [1:0][3:0]            xfr_target,

  // jobs handed back while their lane is busy
  input  logic [1:0]                 repark_valid,
  input  logic [1:0]                 repark_first,
  output logic [1:0]                 repark_busy,
  input  logic [1:0][7:0]            repark_context,
  input  logic [1:0]                 restart_valid,
  input  logic [1:0][7:0]            restart_context,
  output logic [1:0]                 dispatch_busy,
  input  logic [1:0]                 waiting_valid,
  input  logic [1:0][3:0]            waiting_target,

  // RESPONSEs for the merger
  output logic                       response_valid,
  input  logic                       response_ready,
  output logic [15:0]                response_tag,
  output logic                       response_leg,
  output logic [7:0]                 response_scsi_status,

  // XFER_RDY or end of burst that names no waiting leg
  output logic                       unmatched,

  // nothing held, for the drain after a release
  output logic [LANES-1:0]           lane_idle,
  output logic                       xfer_rdy_idle,
  output logic                       response_idle
);

  typedef enum logic [3:0] {
    IDLE,
    TAKE,
    LOCK,
    WAIT_ROW,
    READ_COMMAND,
    WAIT_COMMAND,
    SUM,
    DECIDE,
    STORE,
    WRITE
  } state_t;

  state_t state;

  logic [LANES-1:0]        event_valid;
  logic [LANES-1:0]        event_ready;
  logic [LANES-1:0]        event_response;
  logic [LANES-1:0][15:0]  event_tag;
  logic [LANES-1:0][15:0]  event_transfer_tag;
  logic [LANES-1:0][31:0]  event_first;
  logic [LANES-1:0][31:0]  event_second;

  logic [LANES-1:0] xfer_rdy_request;
  logic [LANES-1:0] xfer_rdy_grant;
  logic [LANES-1:0] response_request;
  logic [LANES-1:0] response_grant;
  logic             response_load;
  logic             response_choice_valid;
  logic [LANES-1:0] response_choice;
  logic             xfer_rdy_take;
  logic [LANES-1:0] xfer_rdy_choice;

  // burst ends and parked XFER_RDYs
  logic [1:0]       burst_held;
  logic [1:0][7:0]  burst_held_context;
  logic             burst_any;
  logic             burst_leg;
  logic             burst_turn;
  logic [1:0]       park_set;
  logic [1:0]       repark_set;
  logic [1:0]       park_fresh;
  logic [1:0]       repark_held_first;
  logic [1:0]       repark_held;
  logic [1:0][7:0]  repark_held_context;
  logic             lanes_turn;
  logic             dispatch_go;
  logic             dispatch_turn;
  logic             park_due;
  logic [1:0]       park_valid;
  logic [1:0][7:0]  park_context;
  logic [1:0]       park_take;
  logic [1:0]       dispatch_ready;
  logic             dispatch_any;
  logic             dispatch_leg;

  // current job
  logic         job_burst_done;
  logic         job_dispatch;
  logic         job_leg;
  logic [7:0]   job_context;
  logic [15:0]  job_transfer_tag;
  logic [31:0]  job_offset;
  logic [31:0]  job_length;
  context_row_t job_row;
  logic         job_busy;
  logic [79:0]  job_command;
  logic         job_sends_command;
  logic [32:0]  job_end;
  logic [16:0]  job_end_low;
  logic         job_write;
  logic         job_live;
  logic [1:0]   xfr_load;
  logic         take_leg;
  logic [7:0]   take_context;
  logic [15:0]  take_transfer_tag;
  logic [31:0]  take_offset;
  logic [31:0]  take_length;

  // parse each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sme_rx_parser u_parser (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_enable        (test_enable),
      .rxf_valid          (rxf_valid[lane]),
      .rxf_ready          (rxf_ready[lane]),
      .rxf_data           (rxf_data[lane]),
      .rxf_sof            (rxf_sof[lane]),
      .rxf_eof            (rxf_eof[lane]),
      .event_valid        (event_valid[lane]),
      .event_ready        (event_ready[lane]),
      .event_response     (event_response[lane]),
      .event_tag          (event_tag[lane]),
      .event_transfer_tag (event_transfer_tag[lane]),
      .event_first        (event_first[lane]),
      .event_second       (event_second[lane])
    );
  end

  // Report where received frames are still held. A lane's XFER_RDY is out
  // of its parser once its job takes it, and a RESPONSE once the merger
  // has it.
  assign lane_idle = ~rxf_valid & ~event_valid;
  assign xfer_rdy_idle = state == IDLE;
  assign response_idle = !response_valid && response_ready;

  // Pass RESPONSEs on to the merger. As for XFER_RDYs, the lane is chosen
  // a cycle before its event is read.
  assign response_request = event_valid & event_response & ~(response_choice_valid ? response_choice : '0);
  assign response_load = response_choice_valid && (!response_valid || response_ready);

  sme_round_robin #(
    .N (LANES)
  ) u_response_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (response_request),
    .advance (!response_choice_valid),
    .grant   (response_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_choice_valid <= 1'b0;
      response_choice <= '0;
    end else if (!response_choice_valid) begin
      response_choice_valid <= |response_grant;
      response_choice <= response_grant;
    end else if (response_load) begin
      response_choice_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else if (response_load) begin
      response_valid <= 1'b1;
    end else if (response_ready) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (response_load) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (response_choice[lane]) begin
          response_tag <= event_tag[lane];
          response_leg <= lane >= LANES / 2;
          response_scsi_status <= event_first[lane][7:0];
        end
      end
    end
  end

  // Pick an XFER_RDY for the engine. The lane is chosen a cycle before
  // its event is taken, which keeps the arbiter and the event mux apart.
  assign xfer_rdy_request = event_valid & ~event_response;
  assign xfer_rdy_take = state == IDLE && !burst_any && !dispatch_go;

  sme_round_robin #(
    .N (LANES)
  ) u_xfer_rdy_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (xfer_rdy_request),
    .advance (xfer_rdy_take),
    .grant   (xfer_rdy_grant)
  );

  // The lane's event is taken with its fields, so the lane moves on while
  // the job checks the XFER_RDY.
  assign event_ready = (response_load ? response_choice : '0) | (state == TAKE ? xfer_rdy_choice : '0);

  // Hold one burst end of each leg, and take them from both legs in turn.
  // The ready is a register, so the dispatcher's offer does not come back
  // to it in the same cycle.
  assign burst_done_ready = ~burst_held;
  assign burst_any = burst_held != '0;
  assign burst_leg = (burst_held == 2'b11) ? burst_turn : burst_held[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_held <= '0;
      burst_turn <= 1'b0;
    end else begin
      for (int leg = 0; leg < 2; leg++) begin
        if (burst_done_valid[leg]) begin
          burst_held[leg] <= 1'b1;
        end else if (state == IDLE && burst_any && burst_leg == leg[0]) begin
          burst_held[leg] <= 1'b0;
        end
      end
      if (state == IDLE && burst_any) begin
        burst_turn <= !burst_leg;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int leg = 0; leg < 2; leg++) begin
      if (burst_done_valid[leg]) begin
        burst_held_context[leg] <= burst_done_context[leg];
      end
    end
  end

  // Every accepted XFER_RDY parks its context in a map of its leg, since
  // a target keeps at most one XFER_RDY of a command outstanding. A parked
  // XFER_RDY goes to the transfer logic once its leg's slot is empty. A
  // drop of the leg clears the context from the map, so no stale entry
  // delays the lanes' XFER_RDYs. The drop reaches the map two cycles after
  // the row write that ends the leg, so the dispatch job still checks that
  // the leg is in LEG_DATA.
  //
  // The context is parked in the first IDLE cycle after its row write, from
  // registers alone, so that the row port's grant stays off the map's
  // decode. The job's context and leg still hold in that cycle. A drop of
  // the leg needs a later row write, after a read under the lock, so the
  // set still reaches the map before the drop's clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_due <= 1'b0;
    end else begin
      park_due <= state == WRITE && job_write && !job_burst_done;
    end
  end

  for (genvar leg = 0; leg < 2; leg++) begin : g_park
    sme_pending_map #(
      .SIZE (CONTEXTS),
      .SETS (1)
    ) u_parked (
      .clk         (clk),
      .rst_n       (rst_n),
      .set_valid   (park_set[leg] || repark_set[leg]),
      .set_index   (park_set[leg] ? job_context : repark_held_context[leg]),
      .pick_valid  (park_valid[leg]),
      .pick_index  (park_context[leg]),
      .take        (park_take[leg]),
      .rescan      (repark_set[leg]),
      .fresh       (park_fresh[leg] || (repark_set[leg] && repark_held_first[leg])),
      .restart     (restart_valid[leg]),
      .restart_index (restart_context[leg]),
      .clear_valid (drop_valid && drop_legs[leg]),
      .clear_index (drop_context)
    );

    assign park_set[leg] = state == IDLE && park_due && job_leg == leg;

    // A new job is offered next, unless the held job of its leg waits for
    // the busy lane of the same target, and so is a held job that waited
    // and went back for another job.
    logic [3:0] park_target;

    assign park_target = leg == 0 ? job_command[CMD_TARGET_A_LSB +: 4] : job_command[CMD_TARGET_B_LSB +: 4];
    assign park_fresh[leg] = park_set[leg] && !(waiting_valid[leg] && waiting_target[leg] == park_target);
    assign dispatch_ready[leg] = park_valid[leg] && !xfr_valid[leg];
    assign park_take[leg] = state == IDLE && !burst_any && dispatch_go && dispatch_leg == leg && dispatch_ready[leg];
    assign dispatch_busy[leg] = park_take[leg] || (state != IDLE && job_dispatch && job_leg == leg);

    // Hold a job handed back until the map's set is free. A drop of its
    // leg as it arrives or while it waits discards it, since the map has
    // cleared the context by then.
    logic repark_dropped;

    assign repark_dropped = drop_valid && drop_legs[leg] && drop_context == repark_held_context[leg];
    assign repark_set[leg] = repark_held[leg] && !park_set[leg] && !repark_dropped;
    assign repark_busy[leg] = repark_held[leg];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        repark_held[leg] <= 1'b0;
      end else if (repark_valid[leg]) begin
        repark_held[leg] <= !(drop_valid && drop_legs[leg] && drop_context == repark_context[leg]);
      end else if (repark_set[leg] || repark_dropped) begin
        repark_held[leg] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (repark_valid[leg]) begin
        repark_held_context[leg] <= repark_context[leg];
        repark_held_first[leg] <= repark_first[leg];
      end
    end
  end

  // Jobs handed back can keep the map busy while their lanes are, so the
  // map and the lanes' XFER_RDYs take turns, and so do the two legs.
  assign dispatch_any = dispatch_ready != '0;
  assign dispatch_go = dispatch_any && !(lanes_turn && xfer_rdy_grant != '0);
  assign dispatch_leg = (dispatch_ready == 2'b11) ? dispatch_turn : dispatch_ready[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_turn <= 1'b0;
      dispatch_turn <= 1'b0;
    end else if (state == IDLE && !burst_any) begin
      if (dispatch_go) begin
        lanes_turn <= 1'b1;
        dispatch_turn <= !dispatch_leg;
      end else if (xfer_rdy_grant != '0) begin
        lanes_turn <= 1'b0;
      end
    end
  end

  // Take the next job: burst ends first, then parked XFER_RDYs, then lanes.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      xfer_rdy_choice <= (burst_any || dispatch_go) ? '0 : xfer_rdy_grant;
      job_burst_done <= burst_any;
      job_dispatch <= !burst_any && dispatch_go;
      if (burst_any) begin
        job_leg <= burst_leg;
        job_context <= burst_held_context[burst_leg];
      end else if (dispatch_go) begin
        job_leg <= dispatch_leg;
        job_context <= park_context[dispatch_leg];
      end
    end
    if (state == TAKE) begin
      job_leg <= take_leg;
      job_context <= take_context;
      job_transfer_tag <= take_transfer_tag;
      job_offset <= take_offset;
      job_length <= take_length;
    end
  end

  // one AND-OR over the lanes
  always_comb begin
    take_leg = 1'b0;
    take_context = '0;
    take_transfer_tag = '0;
    take_offset = '0;
    take_length = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      take_leg |= xfer_rdy_choice[lane] && lane >= LANES / 2;
      take_context |= xfer_rdy_choice[lane] ? event_tag[lane][7:0] : '0;
      take_transfer_tag |= xfer_rdy_choice[lane] ? event_transfer_tag[lane] : '0;
      take_offset |= xfer_rdy_choice[lane] ? event_first[lane] : '0;
      take_length |= xfer_rdy_choice[lane] ? event_second[lane] : '0;
    end
  end

  // The tag is {8'h00, context}, so any other high byte names no context.
  logic tag_invalid;

  always_comb begin
    tag_invalid = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (xfer_rdy_choice[lane] && event_tag[lane][15:8] != 8'h00) begin
        tag_invalid = 1'b1;
      end
    end
  end

  // step through one job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      unmatched <= 1'b0;
    end else begin
      unmatched <= 1'b0;
      case (state)
        IDLE: begin
          if (burst_any || dispatch_go) begin
            state <= LOCK;
          end else if (xfer_rdy_grant != '0) begin
            state <= TAKE;
          end
        end
        TAKE: begin
          if (tag_invalid) begin
            state <= IDLE;
            unmatched <= 1'b1;
          end else begin
            state <= LOCK;
          end
        end
        LOCK: begin
          if (row_request_grant) begin
            state <= WAIT_ROW;
          end
        end
        WAIT_ROW: begin
          if (row_read_valid) begin
            state <= job_burst_done ? DECIDE : READ_COMMAND;
          end
        end
        READ_COMMAND: begin
          if (command_read_grant) begin
            state <= WAIT_COMMAND;
          end
        end
        WAIT_COMMAND: begin
          if (command_read_data_valid) begin
            state <= SUM;
          end
        end
        SUM: begin
          state <= DECIDE;
        end
        DECIDE: begin
          state <= (job_burst_done || job_dispatch) ? WRITE : STORE;
        end
        STORE: begin
          if (!job_write || store_ready[job_leg]) begin
            state <= WRITE;
          end
        end
        default: begin
          if (!job_write) begin
            state <= IDLE;
            unmatched <= !job_burst_done && !job_dispatch;
          end else if (row_request_grant) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The command word and the burst end load on gated clocks.
  logic command_clk;
  logic sum_clk;

  sme_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (state == WAIT_COMMAND && command_read_data_valid),
    .test_enable (test_enable),
    .gated_clk   (command_clk)
  );

  sme_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (state == SUM),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge command_clk) begin
    job_command <= command_read_data[79:0];
  end

  // Add the burst's low half while the row is locked and the high half in
  // SUM. A job reaches SUM only through LOCK, after TAKE has loaded the
  // offset and length, and one 33-bit add in SUM missed the cycle once placed.
  always_ff @(posedge clk) begin
    if (state == LOCK) begin
      job_end_low <= {1'b0, job_offset[15:0]} + {1'b0, job_length[15:0]};
    end
  end

  always_ff @(posedge sum_clk) begin
    job_end <= {{1'b0, job_offset[31:16]} + {1'b0, job_length[31:16]} + 17'(job_end_low[16]), job_end_low[15:0]};
  end

  // keep the row and decide its update
  leg_row_t job_leg_row;
  logic     job_offset_expected;
  logic     job_range_valid;

  assign job_leg_row = job_row.legs[job_leg];
  assign job_offset_expected = job_offset == {8'h00, job_leg_row.next_offset};
  assign job_range_valid = job_length != '0 && job_end <= {9'h000, job_command[CMD_BYTE_COUNT_LSB +: 24]};

  // A dispatch job writes nothing back. It hands its XFER_RDY on only while
  // the leg is still in LEG_DATA, and a COMMAND frame that waited for its
  // lane only while the leg is still in LEG_COMMAND.
  always_ff @(posedge clk) begin
    if (state == WAIT_ROW && row_read_valid) begin
      job_row <= row_read;
      job_busy <= row_read_busy;
    end
    if (state == DECIDE) begin
      job_live <= job_busy && job_leg_row.state inside {LEG_DATA, LEG_COMMAND};
      job_sends_command <= job_leg_row.state == LEG_COMMAND;
      if (job_burst_done) begin
        job_write <= job_busy && job_leg_row.state == LEG_DATA;
        job_row.legs[job_leg].state <= job_leg_row.final_burst ? LEG_WAIT_RESPONSE : LEG_WAIT_XFER_RDY;
      end else if (job_dispatch) begin
        job_write <= 1'b0;
      end else begin
        job_write <= job_busy && job_leg_row.state inside {LEG_COMMAND, LEG_WAIT_XFER_RDY}
                     && job_offset_expected && job_range_valid;
        job_row.legs[job_leg].state <= LEG_DATA;
        job_row.legs[job_leg].next_offset <= job_end[23:0];
        job_row.legs[job_leg].final_burst <= job_end[23:0] == job_command[CMD_BYTE_COUNT_LSB +: 24];
      end
      job_row.legs[job_leg].start_tick <= now_tick;
    end
  end

  // The accepted XFER_RDY is stored in its leg's progress table while the
  // row is locked, and parked in the cycle after its row write is granted.
  assign store_valid = (state == STORE && job_write) ? {job_leg, !job_leg} : 2'b00;
  assign store_context = job_context;
  assign store_offset = job_offset[23:0];
  assign store_length = job_length[23:0];
  assign store_transfer_tag = job_transfer_tag;

  assign row_request_valid = state == LOCK || (state == WRITE && job_write);
  assign row_request_write = state == WRITE;
  assign row_request_peek = 1'b0;
  assign row_request_context = job_context;
  assign row_request_row = job_row;
  assign row_request_drop = '0;
  assign row_release = state == WRITE && !job_write;

  assign command_read_valid = state == READ_COMMAND;
  assign command_read_block = job_dispatch && job_row.legs[job_leg].state == LEG_COMMAND;
  assign command_read_context = job_context;

  // Hand a dispatched burst to the transfer logic. The row stays locked
  // until this cycle, so a later drop of the leg finds the burst in its
  // slot and empties it. The drop reaches the dispatcher two cycles after
  // it reaches the slot, so a burst that leaves the slot first still meets
  // the drop there.
  for (genvar leg = 0; leg < 2; leg++) begin : g_transfer
    logic load;
    logic dropped;
    logic load_clk;

    assign load = state == WRITE && job_dispatch && job_live && job_leg == leg;
    assign dropped = drop_valid && drop_legs[leg] && drop_context == xfr_context[leg];
    assign xfr_load[leg] = load;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        xfr_valid[leg] <= 1'b0;
      end else if (load) begin
        xfr_valid[leg] <= 1'b1;
      end else if (xfr_ready[leg] || dropped) begin
        xfr_valid[leg] <= 1'b0;
      end
    end

    sme_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (load_clk)
    );

    // The words hold the complement. Every scan flop of the kit has only a
    // QN output and synthesis keeps each register's polarity, so the hops
    // from the command word and into the dispatcher then need no inverters.
    logic [47:0] host_address_n;
    logic [23:0] byte_count_n;

    always_ff @(posedge load_clk) begin
      xfr_command[leg] <= job_sends_command;
      xfr_context[leg] <= job_context;
      host_address_n <= ~job_command[CMD_HOST_ADDRESS_LSB +: 48];
      byte_count_n <= ~job_command[CMD_BYTE_COUNT_LSB +: 24];
      xfr_target[leg] <= leg == 0 ? job_command[CMD_TARGET_A_LSB +: 4] : job_command[CMD_TARGET_B_LSB +: 4];
    end

    assign xfr_host_address[leg] = ~host_address_n;
    assign xfr_byte_count[leg] = ~byte_count_n;
  end

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // the two-step burst end equals the whole sum when it is decided
  assert property (@(posedge clk) disable iff (!rst_n)
                   state == DECIDE && !job_burst_done && !job_dispatch
                   |-> job_end == {1'b0, job_offset} + {1'b0, job_length})
    else $error("burst end %0h differs from offset %0h plus length %0h", job_end, job_offset, job_length);

  // An XFER_RDY at the head of its lane is taken within 1,024 cycles, one
  // tick of the leg timeouts and far above the jobs that can go first.
  int unsigned head_wait [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || !event_valid[lane] || event_response[lane] || event_ready[lane]) begin
        head_wait[lane] <= 0;
      end else begin
        head_wait[lane] <= head_wait[lane] + 1;
      end
      if (rst_n && checks_on) begin
        assert (head_wait[lane] < 1024)
          else $error("XFER_RDY at the head of lane %0d waits 1,024 cycles", lane);
      end
    end
  end
`endif

endmodule
