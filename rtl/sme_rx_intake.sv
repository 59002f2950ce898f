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
  input  logic [1:0][7:0]            burst_done_context,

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
  input  logic [95:0]                command_read_data,

  // accepted XFER_RDYs
  output logic [1:0]                 xfr_valid,
  input  logic [1:0]                 xfr_ready,
  output logic [1:0][7:0]            xfr_context,
  output logic [1:0][23:0]           xfr_offset,
  output logic [1:0][23:0]           xfr_length,
  output logic [1:0][15:0]           xfr_transfer_tag,
  output logic [1:0][47:0]           xfr_host_address,
  output logic [1:0][23:0]           xfr_byte_count,
  output logic [1:0][3:0]            xfr_target,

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
  logic [LANES-1:0] lane_waiting;
  logic [LANES-1:0] lane_slot_full;
  logic             tick_seen;
  logic             tick_edge;

  logic             burst_valid;
  logic [8:0]       burst_pick;
  logic             burst_take;

  // current job
  logic         job_burst_done;
  logic         job_leg;
  logic [7:0]   job_context;
  logic [15:0]  job_transfer_tag;
  logic [31:0]  job_offset;
  logic [31:0]  job_length;
  context_row_t job_row;
  logic         job_busy;
  logic [79:0]  job_command;
  logic [32:0]  job_end;
  logic [16:0]  job_end_low;
  logic         job_write;
  logic         job_held;
  logic         job_from_held;
  logic         xfer_rdy_done;
  logic         xfer_rdy_wait;

  // one XFER_RDY of each leg held out of its lane for a full slot
  logic [1:0]        held_valid;
  logic [1:0]        held_waiting;
  logic [1:0]        held_ready;
  logic [1:0]        held_load;
  logic [1:0]        xfr_load;
  logic [1:0][7:0]   held_context;
  logic [1:0][15:0]  held_transfer_tag;
  logic [1:0][23:0]  held_offset;
  logic [1:0][23:0]  held_length;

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

  // Report where received frames are still held. A lane's frame is out of
  // its parser once its event is taken, and then it is in the XFER_RDY job,
  // in a held register or on its way through the merger.
  assign lane_idle = ~rxf_valid & ~event_valid;
  assign xfer_rdy_idle = state == IDLE && held_valid == '0;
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
  // A lane whose XFER_RDY waits for its leg's slot sits out until that
  // slot empties or the next tick, and its frame stays at the head of the
  // lane to keep the lane's frames in order.
  assign xfer_rdy_request = event_valid & ~event_response & ~lane_waiting;
  assign xfer_rdy_take = state == IDLE && !burst_valid && held_ready == '0;

  sme_round_robin #(
    .N (LANES)
  ) u_xfer_rdy_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (xfer_rdy_request),
    .advance (xfer_rdy_take),
    .grant   (xfer_rdy_grant)
  );

  assign event_ready = (response_load ? response_choice : '0) | (xfer_rdy_done ? xfer_rdy_choice : '0);

  // Ends of bursts come without back-pressure and can arrive faster than
  // they are written back. Each leg of a context has at most one burst in
  // flight, so a pending bit per leg and context can never overflow.
  sme_pending_map #(
    .SIZE (512),
    .SETS (2)
  ) u_burst_pending (
    .clk        (clk),
    .rst_n      (rst_n),
    .set_valid  (burst_done_valid),
    .set_index  ({{1'b1, burst_done_context[1]}, {1'b0, burst_done_context[0]}}),
    .pick_valid (burst_valid),
    .pick_index (burst_pick),
    .take       (burst_take)
  );

  assign burst_take = state == IDLE && burst_valid;

  // Take the next job. Ends of bursts go first and held XFER_RDYs next,
  // so that a held XFER_RDY gets its slot before any lane of its leg.
  logic [1:0]  held_choice;
  logic        take_leg;
  logic [7:0]  take_context;
  logic [15:0] take_transfer_tag;
  logic [31:0] take_offset;
  logic [31:0] take_length;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      xfer_rdy_choice <= held_ready != '0 ? '0 : xfer_rdy_grant;
      held_choice <= held_ready[0] ? 2'b01 : held_ready;
      job_burst_done <= burst_valid;
      job_from_held <= !burst_valid && held_ready != '0;
      if (burst_valid) begin
        job_leg <= burst_pick[8];
        job_context <= burst_pick[7:0];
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

  // one AND-OR over the lanes and the held XFER_RDYs
  always_comb begin
    take_leg = held_choice[1];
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
    for (int leg = 0; leg < 2; leg++) begin
      take_context |= held_choice[leg] ? held_context[leg] : '0;
      take_transfer_tag |= held_choice[leg] ? held_transfer_tag[leg] : '0;
      take_offset |= held_choice[leg] ? {8'h00, held_offset[leg]} : '0;
      take_length |= held_choice[leg] ? {8'h00, held_length[leg]} : '0;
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
          if (burst_valid) begin
            state <= LOCK;
          end else if (held_ready != '0 || xfer_rdy_grant != '0) begin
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
          state <= WRITE;
        end
        default: begin
          if (!job_write) begin
            state <= IDLE;
            unmatched <= !job_burst_done;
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
  logic     slot_taken;
  logic     job_offset_expected;
  logic     job_range_valid;

  assign job_leg_row = job_row.legs[job_leg];
  assign job_offset_expected = job_offset == {8'h00, job_leg_row.next_offset};
  assign job_range_valid = job_length != '0 && job_end <= {9'h000, job_command[CMD_BYTE_COUNT_LSB +: 24]};

  always_ff @(posedge clk) begin
    if (state == WAIT_ROW && row_read_valid) begin
      job_row <= row_read;
      job_busy <= row_read_busy;
    end
    if (state == DECIDE) begin
      if (job_burst_done) begin
        job_write <= job_busy && job_leg_row.state == LEG_DATA;
        job_row.legs[job_leg].state <= job_leg_row.final_burst ? LEG_WAIT_RESPONSE : LEG_WAIT_XFER_RDY;
      end else begin
        job_write <= job_busy && job_leg_row.state inside {LEG_COMMAND, LEG_WAIT_XFER_RDY}
                     && job_offset_expected && job_range_valid;
        if (!slot_taken) begin
          job_row.legs[job_leg].state <= LEG_DATA;
          job_row.legs[job_leg].next_offset <= job_end[23:0];
          job_row.legs[job_leg].final_burst <= job_end[23:0] == job_command[CMD_BYTE_COUNT_LSB +: 24];
        end
      end
      job_row.legs[job_leg].start_tick <= now_tick;
    end
  end

  // Only the intake fills a slot, so a slot found empty here stays empty
  // until the job's write. An XFER_RDY from a lane also queues behind its
  // leg's held one.
  assign slot_taken = xfr_valid[job_leg] || (held_valid[job_leg] && !job_from_held);

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      job_held <= !job_burst_done && slot_taken;
    end
  end

  // The row write and the hand-over of an XFER_RDY to the transfer logic
  // are one step. When the leg's slot is full, the job writes back only a
  // new start time for the leg and parks its XFER_RDY. The slot can stay
  // full for microseconds while AXI reads are held, and a job that waited
  // for it would stop both legs and the drain.
  assign row_request_valid = state == LOCK || (state == WRITE && job_write);
  assign row_request_write = state == WRITE;
  assign row_request_peek = 1'b0;
  assign row_request_context = job_context;
  assign row_request_row = job_row;
  assign row_request_drop = '0;
  assign row_release = state == WRITE && !job_write;

  // The lane's event is taken when its XFER_RDY is dropped, handed over or
  // held. The held XFER_RDY of a leg is the first one found waiting, and
  // later ones wait in their lanes.
  logic job_wrote;
  logic job_finished;

  assign job_wrote = state == WRITE && job_write && row_request_grant && !job_burst_done;
  assign job_finished = (state == WRITE && !job_write && !job_burst_done) || (job_wrote && !job_held);
  assign xfer_rdy_done = !job_from_held && ((state == TAKE && tag_invalid) || job_finished
                                            || (job_wrote && !held_valid[job_leg]));
  assign xfer_rdy_wait = !job_from_held && job_wrote && job_held && held_valid[job_leg];

  for (genvar leg = 0; leg < 2; leg++) begin : g_held
    logic held_clk;

    assign held_load[leg] = !job_from_held && job_wrote && job_held && !held_valid[leg] && job_leg == leg;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[leg] <= 1'b0;
        held_waiting[leg] <= 1'b0;
      end else begin
        if (held_load[leg]) begin
          held_valid[leg] <= 1'b1;
        end else if (job_from_held && job_finished && job_leg == leg) begin
          held_valid[leg] <= 1'b0;
        end
        if (tick_edge) begin
          held_waiting[leg] <= 1'b0;
        end else begin
          held_waiting[leg] <= (held_waiting[leg] || held_load[leg] || (job_from_held && job_wrote && job_held && job_leg == leg))
                               && xfr_valid[leg];
        end
      end
    end

    assign held_ready[leg] = held_valid[leg] && !held_waiting[leg];

    sme_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (held_load[leg]),
      .test_enable (test_enable),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_context[leg] <= job_context;
      held_transfer_tag[leg] <= job_transfer_tag;
      held_offset[leg] <= job_offset[23:0];
      held_length[leg] <= job_length[23:0];
    end
  end

  // mark lanes that wait for a full slot
  for (genvar lane = 0; lane < LANES; lane++) begin : g_waiting
    assign lane_slot_full[lane] = xfr_valid[lane >= LANES / 2];
  end

  // A waiting lane is also tried again at each tick, which restarts its
  // leg's XFER_RDY timeout while the slot stays full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_seen <= 1'b0;
    end else begin
      tick_seen <= now_tick[0];
    end
  end

  assign tick_edge = tick_seen != now_tick[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_waiting <= '0;
    end else if (tick_edge) begin
      lane_waiting <= '0;
    end else begin
      lane_waiting <= (lane_waiting | (xfer_rdy_wait ? xfer_rdy_choice : '0)) & lane_slot_full;
    end
  end

  assign command_read_valid = state == READ_COMMAND;
  assign command_read_context = job_context;

  // hand accepted XFER_RDYs to the transfer logic
  // The words load while the leg's slot is empty and the write waits for
  // its grant, so the grant of the context port drives only the valid and
  // not the enables of the whole word.
  for (genvar leg = 0; leg < 2; leg++) begin : g_transfer
    logic load;
    logic fill;
    logic load_clk;

    assign fill = state == WRITE && job_write && !job_burst_done && !job_held && job_leg == leg && !xfr_valid[leg];
    assign load = fill && row_request_grant;
    assign xfr_load[leg] = load;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        xfr_valid[leg] <= 1'b0;
      end else if (load) begin
        xfr_valid[leg] <= 1'b1;
      end else if (xfr_ready[leg]) begin
        xfr_valid[leg] <= 1'b0;
      end
    end

    sme_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (fill),
      .test_enable (test_enable),
      .gated_clk   (load_clk)
    );

    // The words hold the complement. Every scan flop of the kit has only a
    // QN output and synthesis keeps each register's polarity, so the hops
    // from the command word and into the dispatcher then need no inverters.
    logic [47:0] host_address_n;
    logic [23:0] byte_count_n;

    always_ff @(posedge load_clk) begin
      xfr_context[leg] <= job_context;
      xfr_offset[leg] <= job_offset[23:0];
      xfr_length[leg] <= job_length[23:0];
      xfr_transfer_tag[leg] <= job_transfer_tag;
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
                   state == DECIDE && !job_burst_done |-> job_end == {1'b0, job_offset} + {1'b0, job_length})
    else $error("burst end %0h differs from offset %0h plus length %0h", job_end, job_offset, job_length);

  // An XFER_RDY at the head of its lane waits only for its own leg's slot.
  // Otherwise it is dropped, handed over or set waiting within 1,024
  // cycles, one tick of the leg timeouts and far above eight jobs of about
  // 20 cycles each.
  int unsigned head_wait [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || !event_valid[lane] || event_response[lane] || event_ready[lane]
          || (lane_waiting[lane] && lane_slot_full[lane])) begin
        head_wait[lane] <= 0;
      end else begin
        head_wait[lane] <= head_wait[lane] + 1;
      end
      if (rst_n && checks_on) begin
        assert (head_wait[lane] < 1024)
          else $error("XFER_RDY at the head of lane %0d waits 1,024 cycles while its leg's slot is not the cause",
                      lane);
      end
    end
  end

  // a held XFER_RDY also waits only for its leg's slot
  int unsigned held_wait [2];

  always_ff @(posedge clk) begin
    for (int leg = 0; leg < 2; leg++) begin
      if (!rst_n || !held_valid[leg] || (held_waiting[leg] && xfr_valid[leg])) begin
        held_wait[leg] <= 0;
      end else begin
        held_wait[leg] <= held_wait[leg] + 1;
      end
      if (rst_n && checks_on) begin
        assert (held_wait[leg] < 1024)
          else $error("held XFER_RDY of leg %0d waits 1,024 cycles while its slot is not the cause", leg);
      end
    end
  end

  // a waiting lane keeps its XFER_RDY at its head
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!lane_waiting[lane] || (event_valid[lane] && !event_response[lane]))
          else $error("lane %0d waits for a slot with no XFER_RDY at its head", lane);
      end
    end
  end
`endif

endmodule
