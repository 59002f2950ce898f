// Lane connection control and ACK/NAK table
module sme_lane_connection
  import sme_pkg::*;
  import sme_link_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,
  input  logic        flush,
  input  logic        receive_up,

  // configuration, quasi-static
  input  logic [63:0] sas_address,
  input  logic [15:0] retry_limit,
  input  logic [15:0] ack_timeout,
  input  logic [15:0] idle_limit,

  // next frame to send
  input  logic        head_valid,
  input  logic [63:0] head_destination,

  // received primitives and address frames
  input  logic        rx_rrdy,
  input  logic        rx_ack,
  input  logic        rx_nak,
  input  logic        rx_aip,
  input  logic        rx_open_accept,
  input  logic        rx_open_reject,
  input  logic        rx_reject_permanent,
  input  logic        rx_reject_pathway_blocked,
  input  logic        rx_done,
  input  logic        rx_close,
  input  logic        rx_break,
  input  logic        rx_open,
  input  logic [63:0] rx_open_destination,
  input  logic [63:0] rx_open_source,
  input  logic [15:0] rx_open_wait_time,

  // transmit requests
  output logic        tx_command_valid,
  output tx_command_t tx_command,
  input  logic        tx_command_done,
  output logic [63:0] open_destination,
  output logic [15:0] open_wait_time,
  output logic [7:0]  open_pathway_count,
  output logic        frame_enable,
  input  logic        tx_frame_started,

  // frame status towards the core side
  output logic        status_valid,
  output logic [2:0]  status_code,
  input  logic        status_ready,

  output logic        connected,
  output logic        idle,
  output logic        timeout_event,

  // far side of the open connection, while frames may still go to it
  output logic        remote_open,
  output logic [63:0] remote_address
);

  // One slot more than FRAMES_IN_FLIGHT, so that many transmitted frames can
  // await ACK while the next one is sent.
  localparam int SLOTS = FRAMES_IN_FLIGHT + 1;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(SLOTS + 1);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(SLOTS);

  typedef enum logic [3:0] {
    IDLE,
    OPEN_SEND,
    OPEN_WAIT,
    BACKOFF,
    ANSWER,
    CONNECTED,
    DONE_SEND,
    DONE_WAIT,
    CLOSE_SEND,
    CLOSE_WAIT,
    BREAK_SEND,
    BREAK_WAIT,
    DRAIN,
    DROP
  } state_t;

  typedef enum logic [1:0] {
    RESULT_ACK,
    RESULT_NAK,
    RESULT_TIMEOUT
  } result_t;

  state_t      state;
  state_t      break_next;
  logic        break_heard;
  logic        break_seen;
  logic        break_answered;
  logic        break_owed;
  logic        receive_seen;
  logic        receive_lost;
  logic        remote_done;
  logic        remote_close;
  logic [7:0]  credit;

  logic        arbitrating;
  logic [15:0] retries;
  logic        retries_spent;
  logic [6:0]  wait_prescale;
  logic        wait_tick;
  logic [6:0]  backoff_count;
  logic [15:0] wait_time;
  logic [7:0]  pathway_count;

  logic        incoming_pending;
  logic [63:0] incoming_source;
  logic [15:0] incoming_wait_time;
  logic        incoming_for_us;
  logic [1:0]  incoming_age;
  logic        incoming_judged;
  logic [3:0]  source_greater;
  logic [3:0]  source_equal;
  logic        wait_greater;
  logic        wait_equal;
  logic        incoming_wins;
  logic [15:0] sent_wait_time;
  logic        answer_accept;
  logic        answer_bad_destination;

  logic [3:0]  tick_prescale;
  logic        tick;
  logic [15:0] tick_count;
  logic [15:0] state_ticks;
  logic        state_timeout;
  logic [15:0] idle_count;
  logic        head_match;
  logic        head_other;
  logic        settled;

  logic        fail_pending;
  logic [2:0]  fail_code;

  // table storage
  logic [15:0]           slot_stamp [SLOTS];
  logic                  slot_answered [SLOTS];
  result_t               slot_result [SLOTS];
  logic [SLOT_BITS-1:0]  tail_slot;
  logic [SLOT_BITS-1:0]  answer_slot;
  logic [SLOT_BITS-1:0]  retire_slot;
  logic [COUNT_BITS-1:0] occupied;
  logic [COUNT_BITS-1:0] unanswered;
  logic                  draining;

  logic                  table_push;
  logic                  table_answer;
  result_t               answer_result;
  logic                  table_retire;
  logic                  push_into_answer;

  logic [15:0]           watch_stamp;
  logic                  watch_valid;
  logic [15:0]           watch_elapsed;
  logic                  watch_elapsed_valid;
  logic                  table_timeout;

  logic                  silent_clear;
  logic                  command_busy;

  function automatic logic [SLOT_BITS-1:0] slot_after(input logic [SLOT_BITS-1:0] slot);
    return (slot == LAST_SLOT) ? '0 : slot + 1'b1;
  endfunction

  // timers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_prescale <= '0;
      tick <= 1'b0;
      tick_count <= '0;
      wait_prescale <= '0;
      wait_tick <= 1'b0;
    end else begin
      tick_prescale <= tick_prescale + 1'b1;
      tick <= (tick_prescale == 4'hF);
      if (tick) begin
        tick_count <= tick_count + 1'b1;
      end
      wait_prescale <= wait_prescale + 1'b1;
      wait_tick <= (wait_prescale == 7'h7F);
    end
  end

  // time spent in the current wait state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_ticks <= '0;
      state_timeout <= 1'b0;
    end else begin
      if (tx_command_done || (rx_aip && state != BREAK_WAIT)
          || (state != OPEN_WAIT && state != DONE_WAIT && state != CLOSE_WAIT && state != BREAK_WAIT)) begin
        state_ticks <= '0;
      end else if (tick && state_ticks != 16'hFFFF) begin
        state_ticks <= state_ticks + 1'b1;
      end
      state_timeout <= (state_ticks >= ack_timeout) && !tx_command_done && !rx_aip;
    end
  end

  // Incoming OPENs are latched because one can arrive while our own OPEN is
  // still going out, and the collision is judged only after it has gone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_pending <= 1'b0;
      incoming_source <= '0;
      incoming_wait_time <= '0;
      incoming_for_us <= 1'b0;
      incoming_age <= '0;
    end else begin
      if (rx_open) begin
        incoming_pending <= 1'b1;
        incoming_source <= rx_open_source;
        incoming_wait_time <= rx_open_wait_time;
        incoming_for_us <= (rx_open_destination == sas_address);
        incoming_age <= '0;
      end else if (state == IDLE || state == BACKOFF || (state == OPEN_WAIT && incoming_judged) || connected
                   || state == BREAK_SEND || state == BREAK_WAIT) begin
        incoming_pending <= 1'b0;
      end else if (incoming_pending && !incoming_judged) begin
        incoming_age <= incoming_age + 1'b1;
      end
    end
  end

  // The collision is judged against the wait time that our OPEN carried,
  // as the far end judges it. The compare takes two stages, 16-bit pieces
  // first, because a flat 64-bit magnitude compare does not fit a lane_clk
  // cycle.
  assign incoming_judged = (incoming_age == 2'd2);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      source_greater[i] <= incoming_source[16*i +: 16] > sas_address[16*i +: 16];
      source_equal[i] <= incoming_source[16*i +: 16] == sas_address[16*i +: 16];
    end
    wait_greater <= incoming_wait_time > sent_wait_time;
    wait_equal <= incoming_wait_time == sent_wait_time;
    incoming_wins <= wait_greater
                  || (wait_equal && (source_greater[3]
                  || (source_equal[3] && source_greater[2])
                  || (source_equal[3] && source_equal[2] && source_greater[1])
                  || (source_equal[3] && source_equal[2] && source_equal[1] && source_greater[0])));
  end

  // Destination of the next frame against the open connection. The compare
  // trails a new remote address by a cycle, so the first cycle of a
  // connection neither starts a frame nor decides DONE.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_match <= 1'b0;
      head_other <= 1'b0;
      settled <= 1'b0;
    end else begin
      settled <= (state == CONNECTED);
      head_match <= head_valid && !tx_frame_started && (head_destination == remote_address);
      head_other <= head_valid && !tx_frame_started && (head_destination != remote_address);
    end
  end

  // arbitration wait time and retries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_time <= '0;
    end else if (!arbitrating) begin
      wait_time <= '0;
    end else if (state == OPEN_WAIT && rx_open_reject && !rx_reject_pathway_blocked) begin
      wait_time <= '0;
    end else if (wait_tick && wait_time != 16'hFFFF) begin
      wait_time <= wait_time + 1'b1;
    end
  end

  // Rejects come at least a backoff apart, so the limit check is registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retries_spent <= 1'b0;
    end else begin
      retries_spent <= ({1'b0, retries} + 17'd1 >= {1'b0, retry_limit});
    end
  end

  // nothing to send in this connection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (state != CONNECTED || head_match || unanswered != '0) begin
      idle_count <= '0;
    end else if (idle_count != 16'hFFFF) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  assign command_busy = tx_command_valid && !tx_command_done;

  // A received BREAK is kept until a state that can answer it takes it, so
  // one that arrives while an OPEN or a drop is going out is not lost.
  assign break_seen = (rx_break || break_heard) && receive_up;

  // A receive reset or link drop after the receive side first came up owes
  // the far end a BREAK. It goes out only once the receive side is up
  // again, because a reply that arrives before then is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_seen <= 1'b0;
    end else if (receive_up) begin
      receive_seen <= 1'b1;
    end
  end

  assign receive_lost = receive_seen && !receive_up;

  // connection state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      break_next <= IDLE;
      break_heard <= 1'b0;
      break_answered <= 1'b0;
      break_owed <= 1'b0;
      remote_address <= '0;
      remote_done <= 1'b0;
      remote_close <= 1'b0;
      arbitrating <= 1'b0;
      retries <= '0;
      pathway_count <= '0;
      answer_accept <= 1'b0;
      answer_bad_destination <= 1'b0;
      open_destination <= '0;
      sent_wait_time <= '0;
      fail_pending <= 1'b0;
      fail_code <= TXS_ABORTED;
      draining <= 1'b0;
      silent_clear <= 1'b0;
      timeout_event <= 1'b0;
      backoff_count <= '0;
    end else begin
      timeout_event <= 1'b0;
      silent_clear <= 1'b0;

      // The wait after a rejection has its own count, because the shared
      // prescaler can tick as soon as a cycle after the rejection. No OPEN
      // goes out until it ends, even after an answer or a BREAK in between.
      if (backoff_count != '0) begin
        backoff_count <= backoff_count - 1'b1;
      end

      if (rx_done) begin
        remote_done <= 1'b1;
      end
      if (rx_close) begin
        remote_close <= 1'b1;
      end
      if (rx_break) begin
        break_heard <= 1'b1;
      end

      // Only the lane's own BREAK still unanswered stands in for the one owed.
      if (receive_lost && state != BREAK_WAIT) begin
        break_owed <= 1'b1;
      end

      // A flush drops a failed frame's status with the table, because the
      // core side reports that frame aborted or drops it itself.
      if (flush || (fail_pending && status_ready && occupied == '0)) begin
        fail_pending <= 1'b0;
      end

      if (tx_frame_started) begin
        arbitrating <= 1'b0;
      end

      if (draining && unanswered == '0) begin
        draining <= 1'b0;
      end

      unique case (state)
        IDLE: begin
          if (break_owed || receive_lost) begin
            arbitrating <= 1'b0;
            break_next <= IDLE;
            state <= BREAK_SEND;
          end else if (break_seen) begin
            break_heard <= 1'b0;
            break_answered <= 1'b1;
            break_next <= IDLE;
            state <= BREAK_SEND;
          end else if (incoming_pending) begin
            answer_accept <= incoming_for_us && link_up && !flush;
            answer_bad_destination <= !incoming_for_us;
            remote_address <= incoming_source;
            state <= ANSWER;
          end else if (flush) begin
            arbitrating <= 1'b0;
          end else if (link_up && head_valid && !fail_pending && backoff_count == '0) begin
            open_destination <= head_destination;
            sent_wait_time <= wait_time;
            if (!arbitrating) begin
              arbitrating <= 1'b1;
              retries <= '0;
              pathway_count <= '0;
            end
            state <= OPEN_SEND;
          end
        end

        OPEN_SEND: begin
          if (tx_command_done) begin
            state <= OPEN_WAIT;
          end
        end

        OPEN_WAIT: begin
          if (flush || !link_up) begin
            arbitrating <= 1'b0;
            break_heard <= 1'b0;
            break_answered <= break_seen;
            break_next <= IDLE;
            state <= BREAK_SEND;
          end else if (break_seen) begin
            break_heard <= 1'b0;
            break_answered <= 1'b1;
            break_next <= IDLE;
            state <= BREAK_SEND;
          end else if (incoming_pending && incoming_judged && incoming_wins) begin
            answer_accept <= incoming_for_us;
            answer_bad_destination <= !incoming_for_us;
            remote_address <= incoming_source;
            state <= ANSWER;
          end else if (rx_open_accept) begin
            arbitrating <= 1'b0;
            remote_address <= open_destination;
            remote_done <= 1'b0;
            remote_close <= 1'b0;
            state <= CONNECTED;
          end else if (rx_open_reject && rx_reject_permanent) begin
            fail_pending <= 1'b1;
            fail_code <= TXS_REJECT_PERMANENT;
            backoff_count <= 7'h7F;
            state <= DROP;
          end else if (rx_open_reject || state_timeout) begin
            backoff_count <= 7'h7F;
            if (retries_spent) begin
              fail_pending <= 1'b1;
              fail_code <= TXS_RETRIES_EXHAUSTED;
            end else begin
              retries <= retries + 1'b1;
            end
            if (rx_open_reject && rx_reject_pathway_blocked && pathway_count != 8'hFF) begin
              pathway_count <= pathway_count + 1'b1;
            end
            if (state_timeout) begin
              break_next <= retries_spent ? DROP : BACKOFF;
              state <= BREAK_SEND;
            end else begin
              state <= retries_spent ? DROP : BACKOFF;
            end
          end
        end

        BACKOFF: begin
          if (flush) begin
            arbitrating <= 1'b0;
            state <= IDLE;
          end else if (break_seen) begin
            break_heard <= 1'b0;
            break_answered <= 1'b1;
            break_next <= IDLE;
            state <= BREAK_SEND;
          end else if (incoming_pending) begin
            answer_accept <= incoming_for_us && link_up;
            answer_bad_destination <= !incoming_for_us;
            remote_address <= incoming_source;
            state <= ANSWER;
          end else if (backoff_count == '0) begin
            state <= IDLE;
          end
        end

        ANSWER: begin
          if (tx_command_done) begin
            remote_done <= 1'b0;
            remote_close <= 1'b0;
            state <= answer_accept ? CONNECTED : IDLE;
          end
        end

        CONNECTED, DONE_SEND, DONE_WAIT, CLOSE_SEND, CLOSE_WAIT: begin
          if (flush) begin
            silent_clear <= 1'b1;
            break_heard <= 1'b0;
            break_answered <= break_seen;
            break_next <= IDLE;
            state <= BREAK_SEND;
          end else if (break_seen) begin
            draining <= 1'b1;
            break_heard <= 1'b0;
            break_answered <= 1'b1;
            break_next <= DRAIN;
            state <= BREAK_SEND;
          end else if (table_timeout) begin
            timeout_event <= 1'b1;
            draining <= 1'b1;
            break_next <= DRAIN;
            state <= BREAK_SEND;
          end else begin
            unique case (state)
              CONNECTED: begin
                if (settled && unanswered == '0 && !head_match && !frame_enable && !tx_frame_started
                    && (idle_count >= idle_limit || head_other || remote_done)) begin
                  state <= DONE_SEND;
                end
              end
              DONE_SEND: begin
                if (tx_command_done) begin
                  state <= DONE_WAIT;
                end
              end
              DONE_WAIT: begin
                if (remote_done) begin
                  state <= CLOSE_SEND;
                end else if (state_timeout) begin
                  break_next <= IDLE;
                  state <= BREAK_SEND;
                end
              end
              CLOSE_SEND: begin
                if (tx_command_done) begin
                  state <= CLOSE_WAIT;
                end
              end
              default: begin
                if (remote_close) begin
                  state <= IDLE;
                end else if (state_timeout) begin
                  break_next <= IDLE;
                  state <= BREAK_SEND;
                end
              end
            endcase
          end
        end

        // A BREAK that answers one, or that crosses one from the far end,
        // needs no reply.
        BREAK_SEND: begin
          if (break_seen) begin
            break_heard <= 1'b0;
            break_answered <= 1'b1;
          end
          if (tx_command_done) begin
            break_answered <= 1'b0;
            break_owed <= 1'b0;
            state <= (break_answered || break_seen) ? break_next : BREAK_WAIT;
          end
        end

        // wait for the reply, dropping everything else
        BREAK_WAIT: begin
          if (break_seen) begin
            break_heard <= 1'b0;
            state <= break_next;
          end else if (state_timeout) begin
            state <= break_next;
          end
        end

        DRAIN: begin
          if (occupied == '0 || flush) begin
            state <= IDLE;
          end
        end

        default: begin
          if (tx_command_done) begin
            arbitrating <= 1'b0;
            state <= IDLE;
          end
        end
      endcase

      // Drop BREAKs heard before the receive side was lost. The BREAK owed
      // after the loss takes their place, and it waits for its reply.
      if (!receive_up) begin
        break_heard <= 1'b0;
        break_answered <= 1'b0;
      end
    end
  end

  // transmit command for the state
  always_comb begin
    tx_command_valid = 1'b1;
    tx_command = CMD_BREAK;
    unique case (state)
      OPEN_SEND: tx_command = CMD_OPEN;
      ANSWER: begin
        if (answer_accept) begin
          tx_command = CMD_ACCEPT;
        end else if (answer_bad_destination) begin
          tx_command = CMD_REJECT_BAD_DESTINATION;
        end else begin
          tx_command = CMD_REJECT_RETRY;
        end
      end
      DONE_SEND: tx_command = CMD_DONE;
      CLOSE_SEND: tx_command = CMD_CLOSE;
      BREAK_SEND: tx_command_valid = receive_up;
      DROP: tx_command = CMD_DROP;
      default: tx_command_valid = 1'b0;
    endcase
  end

  assign open_wait_time = sent_wait_time;
  assign open_pathway_count = pathway_count;
  assign connected = (state == CONNECTED) || (state == DONE_SEND) || (state == DONE_WAIT)
                  || (state == CLOSE_SEND) || (state == CLOSE_WAIT);
  assign idle = (state == IDLE) && (occupied == '0) && !fail_pending && !command_busy;

  // The connection takes frames until either side sends DONE, CLOSE or BREAK.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remote_open <= 1'b0;
    end else begin
      remote_open <= state == CONNECTED && !remote_done && !remote_close && !break_seen
                  && !table_timeout && !flush;
    end
  end

  // RRDY credit of this connection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else if (!connected) begin
      credit <= '0;
    end else begin
      if (rx_rrdy && !tx_frame_started && credit != 8'hFF) begin
        credit <= credit + 1'b1;
      end else if (tx_frame_started && !rx_rrdy) begin
        credit <= credit - 1'b1;
      end
    end
  end

  // The enable is dropped for a cycle after every start, so the next frame
  // is judged on the updated credit and table count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_enable <= 1'b0;
    end else begin
      frame_enable <= (state == CONNECTED) && settled && head_match && link_up && !flush
                   && !tx_frame_started && !table_timeout && !break_seen
                   && (credit != '0) && (occupied != FULL_COUNT);
    end
  end

  // table updates
  assign table_push = tx_frame_started;
  assign table_answer = (unanswered != '0) && (rx_ack || rx_nak || draining);
  assign answer_result = draining ? RESULT_TIMEOUT : (rx_nak ? RESULT_NAK : RESULT_ACK);
  assign table_retire = (occupied != '0) && slot_answered[retire_slot] && status_ready && !flush;
  assign push_into_answer = table_push && (unanswered == '0);

  always_ff @(posedge clk) begin
    if (table_push) begin
      slot_stamp[tail_slot] <= tick_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_answered[i] <= 1'b0;
        slot_result[i] <= RESULT_ACK;
      end
    end else begin
      if (table_push) begin
        slot_answered[tail_slot] <= 1'b0;
      end
      if (table_answer) begin
        slot_answered[answer_slot] <= 1'b1;
        slot_result[answer_slot] <= answer_result;
      end
    end
  end

  // A core reset clears the table without statuses, because the core side
  // that took the frames is in reset too.
  always_ff @(posedge clk) begin
    if (!rst_n || flush || silent_clear) begin
      tail_slot <= '0;
      answer_slot <= '0;
      retire_slot <= '0;
      occupied <= '0;
      unanswered <= '0;
    end else begin
      if (table_push) begin
        tail_slot <= slot_after(tail_slot);
      end
      if (table_answer) begin
        answer_slot <= slot_after(answer_slot);
      end
      if (table_retire) begin
        retire_slot <= slot_after(retire_slot);
      end
      occupied <= occupied + COUNT_BITS'(table_push) - COUNT_BITS'(table_retire);
      unanswered <= unanswered + COUNT_BITS'(table_push) - COUNT_BITS'(table_answer);
    end
  end

  // ACK/NAK timeout of the oldest unanswered frame, over three stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_stamp <= '0;
      watch_valid <= 1'b0;
      watch_elapsed <= '0;
      watch_elapsed_valid <= 1'b0;
      table_timeout <= 1'b0;
    end else begin
      watch_stamp <= slot_stamp[answer_slot];
      watch_valid <= (unanswered != '0) && !table_answer && !push_into_answer && !draining;
      watch_elapsed <= tick_count - watch_stamp;
      watch_elapsed_valid <= watch_valid && !table_answer && !draining;
      table_timeout <= watch_elapsed_valid && !table_answer && !draining && !table_timeout
                    && (watch_elapsed >= ack_timeout) && (state == CONNECTED || state == DONE_SEND);
    end
  end

  // status of the oldest frame, or of a frame that failed to open
  always_comb begin
    status_valid = 1'b0;
    status_code = TXS_ACK;
    if (flush) begin
      status_valid = 1'b0;
    end else if (occupied != '0) begin
      status_valid = slot_answered[retire_slot];
      case (slot_result[retire_slot])
        RESULT_NAK: status_code = TXS_NAK;
        RESULT_TIMEOUT: status_code = TXS_ACK_TIMEOUT;
        default: status_code = TXS_ACK;
      endcase
    end else if (fail_pending) begin
      status_valid = 1'b1;
      status_code = fail_code;
    end
  end

endmodule
