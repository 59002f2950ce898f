// Leg supervisor
module sme_supervisor
  import sme_pkg::*;
  import sme_context_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic          test_enable,

  // timer ticks of 1,024 cycles
  output logic [15:0]            now_tick,
  input  logic [31:0]            xfer_rdy_timeout,
  input  logic [31:0]            response_timeout,

  // frame status of every lane
  input  logic [LANES-1:0]       txs_valid,
  input  logic [LANES-1:0][11:0] txs_data,

  // frames started by each lane's feeder, and room for the next one
  input  logic [LANES-1:0]       frame_start_valid,
  input  logic [LANES-1:0]       frame_start_command,
  input  logic [LANES-1:0][7:0]  frame_start_context,
  output logic [LANES-1:0]       status_credit,

  // context taken by a new write
  input  logic                   allocate_valid,
  input  logic [7:0]             allocate_context,

  // job of a leg's lane that lost its link, failed as an aborted frame
  input  logic [1:0]             abort_valid,
  output logic [1:0]             abort_taken,
  input  logic [1:0]             abort_command,
  input  logic [1:0][7:0]        abort_context,

  // AXI read error of a context
  input  logic                   read_error_valid,
  input  logic [7:0]             read_error_context,

  // run-time row
  output logic                   row_request_valid,
  output logic                   row_request_write,
  output logic                   row_request_peek,
  output logic [7:0]             row_request_context,
  output context_row_t           row_request_row,
  output logic                   row_request_finish,
  output logic [1:0]             row_request_drop,
  input  logic                   row_request_grant,
  output logic                   row_release,
  input  logic                   row_read_valid,
  input  logic                   row_read_peek,
  input  logic [7:0]             row_read_context,
  input  logic                   row_read_busy,
  input  context_row_t           row_read,

  // a write failed by a read error
  output logic                   read_error_counted
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    LOCK,
    WAIT_ROW,
    DIFFERENCE,
    AGE,
    DECIDE,
    WRITE
  } state_t;

  typedef enum logic [1:0] {
    JOB_FRAME,
    JOB_READ_ERROR,
    JOB_TIMEOUT
  } job_kind_t;

  state_t state;

  logic [9:0]  prescaler;
  logic [15:0] xfer_rdy_limit;
  logic [15:0] response_limit;

  logic [LANES-1:0]       frame_valid;
  logic [LANES-1:0]       frame_pop;
  logic [LANES-1:0][11:0] frame_entry;
  logic [LANES-1:0][2:0]  frame_tick;
  logic [LANES-1:0]       frame_grant;
  logic                   frame_take;
  logic [LANES-1:0]       frame_choice;
  logic [LANES-1:0]       frame_waiting;

  logic       allocate_q;
  logic [7:0] allocate_context_q;
  logic [1:0]      allocate_late;
  logic [1:0][7:0] allocate_context_late;
  logic [1:0] abort_waiting;
  logic [1:0] abort_take;
  logic       job_stale;
  logic [2:0] job_tick;
  logic [2:0] timeout_run;
  logic       take_candidate;

  logic       error_push;
  logic       error_full;
  logic       error_valid;
  logic       error_pop;
  logic [7:0] error_entry;
  logic       error_last_valid;
  logic [7:0] error_last;

  logic       scan_issue;
  logic       scan_wait;
  logic [7:0] scan_context;
  logic       peek_low_valid;
  logic [7:0] peek_low_context;
  leg_state_t [1:0] peek_low_state;
  logic [1:0][7:0] peek_start_high;
  logic [1:0][8:0] peek_age_low;
  logic [7:0] peek_now_high;
  logic       peek_valid;
  logic [7:0] peek_context;
  leg_state_t [1:0] peek_state;
  logic [1:0][15:0] peek_age;
  logic       late_valid;
  logic       late_next;
  logic [2:0] candidate_reserved;
  logic [7:0] late_context;
  logic       candidate_push;
  logic       candidate_full;
  logic       candidate_valid;
  logic       candidate_pop;
  logic [7:0] candidate_context;

  job_kind_t    job_kind;
  logic         job_leg;
  logic         job_command;
  logic [2:0]   job_txs_status;
  logic [7:0]   job_context;
  context_row_t job_row;
  logic         job_busy;
  logic [1:0][15:0] job_age;
  logic [1:0][8:0]  job_age_low;
  logic [7:0]       job_now_high;
  logic             job_old;
  logic             peek_low_old;
  logic             peek_old;
  context_row_t job_new_row;
  logic [1:0]   job_fail;
  logic [1:0]   job_restart;
  logic         job_write;
  logic         job_finish;
  logic [1:0]   job_drop;

  // free-running timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescaler <= '0;
      now_tick <= '0;
    end else begin
      prescaler <= prescaler + 1'b1;
      if (prescaler == 10'h3FF) begin
        now_tick <= now_tick + 1'b1;
      end
    end
  end

  // A timeout of 0 is off. Larger ones than the 16-bit timer can measure
  // are held at its limit, which no age exceeds, so they are off as well.
  always_ff @(posedge clk) begin
    xfer_rdy_limit <= (xfer_rdy_timeout[31:16] != '0) ? 16'hFFFF : xfer_rdy_timeout[15:0];
    response_limit <= (response_timeout[31:16] != '0) ? 16'hFFFF : response_timeout[15:0];
  end

  // A context in use is marked old once its age passes 4,095 ticks. The
  // scan reaches every row many times in that span, long before the 15-bit
  // age could wrap.
  function automatic logic context_old(context_row_t row);
    logic [14:0] age;
    age = now_tick[14:0] - row.start_tick;
    return !row.old_context && age[14:12] != '0;
  endfunction

  // A leg in LEG_COMMAND is not timed. Its COMMAND frame ends in a status
  // on txs_*, and only an ACK starts the XFER_RDY timeout.
  function automatic logic leg_timed_out(leg_state_t leg_state, logic [15:0] age, logic [15:0] xfer_rdy, logic [15:0] response);
    logic waiting_xfer_rdy;
    logic waiting_response;
    waiting_xfer_rdy = leg_state == LEG_WAIT_XFER_RDY;
    waiting_response = leg_state == LEG_WAIT_RESPONSE;
    // A stamp is taken anywhere within its tick, so the age must exceed
    // the limit for a full limit of ticks to have passed.
    return (waiting_xfer_rdy && xfer_rdy != '0 && age > xfer_rdy)
        || (waiting_response && response != '0 && age > response);
  endfunction

  // Queue failed frames, and the ACK of each COMMAND frame, which starts
  // the leg's XFER_RDY timeout. Each lane's queue keeps one entry for each
  // run of its frames, and the lane's feeder starts a frame only while the
  // queue has room, so a status is never lost however fast the lanes report.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_q <= 1'b0;
      allocate_late <= '0;
    end else begin
      allocate_q <= allocate_valid;
      allocate_late <= {allocate_late[0], allocate_q};
    end
  end

  always_ff @(posedge clk) begin
    allocate_context_q <= allocate_context;
    allocate_context_late <= {allocate_context_late[0], allocate_context_q};
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_frame
    sme_status_queue u_frame_queue (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_enable      (test_enable),
      .start_valid      (frame_start_valid[lane]),
      .start_command    (frame_start_command[lane]),
      .start_context    (frame_start_context[lane]),
      .allocate_valid   (allocate_q),
      .allocate_context (allocate_context_q),
      .status_valid     (txs_valid[lane]),
      .status_code      (txs_data[lane][11:9]),
      .status_command   (txs_data[lane][8]),
      .status_context   (txs_data[lane][7:0]),
      .now_low          (now_tick[2:0]),
      .credit           (status_credit[lane]),
      .valid            (frame_valid[lane]),
      .code             (frame_entry[lane][11:9]),
      .command          (frame_entry[lane][8]),
      .context_index    (frame_entry[lane][7:0]),
      .tick             (frame_tick[lane]),
      .pop              (frame_pop[lane])
    );
  end

  // queue read errors, one per context in a row
  assign error_push = read_error_valid && !(error_last_valid && error_last == read_error_context);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_last_valid <= 1'b0;
    end else if (error_push) begin
      error_last_valid <= 1'b1;
    end else if (error_pop) begin
      error_last_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (error_push) begin
      error_last <= read_error_context;
    end
  end

  sme_sync_fifo #(
    .WIDTH (8),
    .DEPTH (4)
  ) u_error_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_enable (test_enable),
    .clear     (1'b0),
    .push      (error_push),
    .push_data (read_error_context),
    .full      (error_full),
    .valid     (error_valid),
    .pop       (error_pop),
    .pop_data  (error_entry)
  );

  // Choose the next job: read errors, then lost lanes' jobs, then timeouts,
  // then frame statuses, with a frame status after every seventh timeout
  // while both wait. The lane is chosen a cycle before its entry is taken,
  // which keeps the arbiter and the queue read in separate cycles.
  assign abort_waiting = abort_valid & ~abort_taken;
  assign abort_take[0] = state == IDLE && !error_valid && abort_waiting[0];
  assign abort_take[1] = state == IDLE && !error_valid && !abort_waiting[0] && abort_waiting[1];
  assign take_candidate = candidate_valid && (frame_waiting == '0 || timeout_run != 3'd7);
  assign error_pop = state == IDLE && error_valid;
  assign frame_take = state == IDLE && !error_valid && abort_waiting == '0 && !take_candidate;
  assign frame_pop = (state == TAKE) ? frame_choice & frame_valid : '0;

  // Timeouts go first, because a status keeps the tick at which it
  // arrived and a timeout does not. The frame statuses still get every
  // eighth job, which bounds their wait.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_run <= '0;
    end else if (frame_pop != '0) begin
      timeout_run <= '0;
    end else if (candidate_pop && candidate_valid && timeout_run != 3'd7) begin
      timeout_run <= timeout_run + 1'b1;
    end
  end

  // Hold each lost lane's report taken until the dispatcher withdraws it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_taken <= '0;
    end else begin
      abort_taken <= abort_valid & (abort_taken | abort_take);
    end
  end

  // The arbiter sees the queues a cycle late, which is safe because a
  // job lasts several cycles and a popped queue is only chosen again from
  // IDLE.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_waiting <= '0;
    end else begin
      frame_waiting <= frame_valid & ~frame_pop;
    end
  end

  sme_round_robin #(
    .N (LANES)
  ) u_frame_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (frame_waiting),
    .advance (frame_take),
    .grant   (frame_grant)
  );

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      frame_choice <= frame_grant;
      if (error_valid) begin
        job_kind <= JOB_READ_ERROR;
        job_context <= error_entry;
      end else if (abort_waiting != '0) begin
        job_kind <= JOB_FRAME;
        job_leg <= !abort_waiting[0];
        job_txs_status <= TXS_ABORTED;
        job_command <= abort_command[abort_waiting[0] ? 0 : 1];
        job_context <= abort_context[abort_waiting[0] ? 0 : 1];
      end else if (!take_candidate && frame_waiting != '0) begin
        job_kind <= JOB_FRAME;
      end else begin
        job_kind <= JOB_TIMEOUT;
        job_context <= candidate_context;
      end
    end
    if (state == TAKE) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (frame_choice[lane]) begin
          job_leg <= lane >= LANES / 2;
          job_txs_status <= frame_entry[lane][11:9];
          job_command <= frame_entry[lane][8];
          job_context <= frame_entry[lane][7:0];
          job_tick <= frame_tick[lane];
        end
      end
    end
  end

  // A frame's status belongs to the write that was in its context when the
  // frame started. A queue shows its entry a cycle late and marks the
  // entries of earlier allocations, so a new write taken into the context
  // from the cycle before the take on makes the job stale, and it then
  // changes nothing. The compare waits a cycle after the take, with the
  // allocations of those cycles held, so that the entry's long way from its
  // queue ends at a register.
  always_ff @(posedge clk) begin
    if (state inside {IDLE, TAKE}) begin
      job_stale <= 1'b0;
    end else if ((allocate_q && allocate_context_q == job_context)
              || (allocate_late[0] && allocate_context_late[0] == job_context)
              || (allocate_late[1] && allocate_context_late[1] == job_context)) begin
      job_stale <= 1'b1;
    end
  end

  // step through one job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (error_valid || abort_waiting != '0 || take_candidate) begin
            state <= LOCK;
          end else if (frame_waiting != '0) begin
            state <= TAKE;
          end
        end
        TAKE: begin
          state <= ((frame_choice & frame_valid) != '0) ? LOCK : IDLE;
        end
        LOCK: begin
          if (row_request_grant) begin
            state <= WAIT_ROW;
          end
        end
        WAIT_ROW: begin
          if (row_read_valid && !row_read_peek) begin
            state <= (job_kind == JOB_TIMEOUT) ? DIFFERENCE : DECIDE;
          end
        end
        DIFFERENCE: begin
          state <= AGE;
        end
        AGE: begin
          state <= DECIDE;
        end
        DECIDE: begin
          state <= WRITE;
        end
        default: begin
          if (!job_write || row_request_grant) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_ROW && row_read_valid && !row_read_peek) begin
      job_row <= row_read;
      job_busy <= row_read_busy;
    end
    if (state == DECIDE) begin
      job_row <= job_new_row;
    end
    for (int leg = 0; leg < 2; leg++) begin
      if (state == DIFFERENCE) begin
        job_age_low[leg] <= {1'b0, now_tick[7:0]} - {1'b0, job_row.legs[leg].start_tick[7:0]};
        job_now_high <= now_tick[15:8];
      end
      if (state == AGE) begin
        job_age[leg] <= {job_now_high - job_row.legs[leg].start_tick[15:8] - 8'(job_age_low[leg][8]), job_age_low[leg][7:0]};
      end
    end
    if (state == DIFFERENCE) begin
      job_old <= context_old(job_row);
    end
  end

  // Fail the legs that the job names. A COMMAND ACK starts the XFER_RDY
  // timeout from the tick in which its status arrived, which the queue
  // keeps in three bits: a status waits behind at most 63 others and seven
  // timeouts before each, well under eight ticks.
  always_comb begin
    job_new_row = job_row;
    job_new_row.old_context = job_row.old_context || (job_kind == JOB_TIMEOUT && job_busy && job_old);
    job_fail = '0;
    job_restart = '0;
    for (int leg = 0; leg < 2; leg++) begin
      case (job_kind)
        JOB_FRAME: begin
          if (job_busy && !job_stale && leg == int'(job_leg)) begin
            if (job_command && job_row.legs[leg].state == LEG_COMMAND && job_txs_status == TXS_ACK) begin
              job_restart[leg] = 1'b1;
            end
            if (job_command && job_row.legs[leg].state == LEG_COMMAND && job_txs_status != TXS_ACK) begin
              job_fail[leg] = 1'b1;
              job_new_row.legs[leg].state = refusal(job_txs_status) ? LEG_REFUSED : LEG_FAILED;
            end
            if (!job_command && job_row.legs[leg].state inside {LEG_DATA, LEG_WAIT_XFER_RDY, LEG_WAIT_RESPONSE}) begin
              job_fail[leg] = 1'b1;
              job_new_row.legs[leg].state = LEG_FAILED;
            end
            job_new_row.legs[leg].status = frame_status(job_txs_status);
          end
        end
        JOB_READ_ERROR: begin
          if (job_busy && leg_active(job_row.legs[leg].state)) begin
            job_fail[leg] = 1'b1;
            job_new_row.legs[leg].state = LEG_FAILED;
          end
          job_new_row.legs[leg].status = ST_READ_ERROR;
        end
        default: begin
          if (job_busy && leg_timed_out(job_row.legs[leg].state, job_age[leg], xfer_rdy_limit, response_limit)) begin
            job_fail[leg] = 1'b1;
            job_new_row.legs[leg].state = LEG_FAILED;
          end
          job_new_row.legs[leg].status = (job_row.legs[leg].state == LEG_WAIT_RESPONSE) ? ST_RESPONSE_TIMEOUT
                                                                                     : ST_XFER_RDY_TIMEOUT;
        end
      endcase
      if (!job_fail[leg]) begin
        job_new_row.legs[leg] = job_row.legs[leg];
      end
      if (job_restart[leg]) begin
        job_new_row.legs[leg].state = LEG_WAIT_XFER_RDY;
        job_new_row.legs[leg].start_tick = now_tick - 16'(3'(now_tick[2:0] - job_tick));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      job_write <= job_fail != '0 || job_restart != '0 || job_new_row.old_context != job_row.old_context;
      job_drop <= job_fail;
      job_finish <= job_fail != '0 && row_finished(job_new_row);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error_counted <= 1'b0;
    end else begin
      read_error_counted <= state == WRITE && job_kind == JOB_READ_ERROR && job_write && row_request_grant;
    end
  end

  // Scan every row with peeks, at most one every other cycle, which takes
  // well under a tick for all 256. A peek that finds a late leg queues a
  // candidate, and the job then checks it again under the row's lock. Each
  // peek on its way holds a place in the candidate queue, so the scan goes
  // on while candidates wait, and the queue never overflows.
  assign scan_issue = state inside {IDLE, TAKE, WAIT_ROW, DIFFERENCE, AGE, DECIDE} && !scan_wait
                   && candidate_reserved < 3'd4;

  assign row_request_valid = state == LOCK || (state == WRITE && job_write) || scan_issue;
  assign row_request_write = state == WRITE;
  assign row_request_peek = !(state inside {LOCK, WRITE});
  assign row_request_context = (state inside {LOCK, WRITE}) ? job_context : scan_context;
  assign row_request_row = job_row;
  assign row_request_finish = job_finish;
  assign row_request_drop = job_drop;
  assign row_release = state == WRITE && !job_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_wait <= 1'b0;
      scan_context <= '0;
    end else begin
      scan_wait <= scan_issue && row_request_grant;
      if (scan_issue && row_request_grant) begin
        scan_context <= scan_context + 1'b1;
      end
    end
  end

  // Age each peeked leg over two cycles, a byte at a time, then compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peek_low_valid <= 1'b0;
      peek_valid <= 1'b0;
    end else begin
      peek_low_valid <= row_read_valid && row_read_peek && row_read_busy;
      peek_valid <= peek_low_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_read_valid && row_read_peek) begin
      peek_low_context <= row_read_context;
      peek_low_old <= context_old(row_read);
      peek_now_high <= now_tick[15:8];
      for (int leg = 0; leg < 2; leg++) begin
        peek_low_state[leg] <= row_read.legs[leg].state;
        peek_start_high[leg] <= row_read.legs[leg].start_tick[15:8];
        peek_age_low[leg] <= {1'b0, now_tick[7:0]} - {1'b0, row_read.legs[leg].start_tick[7:0]};
      end
    end
    if (peek_low_valid) begin
      peek_context <= peek_low_context;
      peek_old <= peek_low_old;
      for (int leg = 0; leg < 2; leg++) begin
        peek_state[leg] <= peek_low_state[leg];
        peek_age[leg] <= {peek_now_high - peek_start_high[leg] - 8'(peek_age_low[leg][8]), peek_age_low[leg][7:0]};
      end
    end
  end

  // Compare the ages with the limits in a cycle of their own, so that the
  // candidate queue sees only registered flags.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= late_next;
    end
  end

  assign late_next = peek_valid
                  && (peek_old || leg_timed_out(peek_state[0], peek_age[0], xfer_rdy_limit, response_limit)
                   || leg_timed_out(peek_state[1], peek_age[1], xfer_rdy_limit, response_limit));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_reserved <= '0;
    end else begin
      candidate_reserved <= candidate_reserved + 3'(scan_issue && row_request_grant)
                          - 3'(row_read_valid && row_read_peek && !row_read_busy)
                          - 3'(peek_valid && !late_next) - 3'(candidate_pop && candidate_valid);
    end
  end

  always_ff @(posedge clk) begin
    late_context <= peek_context;
  end

  // Queue every late row that a peek finds, because the scan has passed
  // those rows and would reach them again only a whole scan later.
  assign candidate_push = late_valid;
  assign candidate_pop = state == IDLE && !error_valid && abort_waiting == '0 && take_candidate;

  sme_sync_fifo #(
    .WIDTH (8),
    .DEPTH (4)
  ) u_candidate_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_enable (test_enable),
    .clear     (1'b0),
    .push      (candidate_push),
    .push_data (late_context),
    .full      (candidate_full),
    .valid     (candidate_valid),
    .pop       (candidate_pop),
    .pop_data  (candidate_context)
  );

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!error_push || !error_full);
      assert (!candidate_push || !candidate_full);
    end
  end
`endif

endmodule
