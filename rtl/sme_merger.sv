// Response merger and completion queue
module sme_merger
  import sme_pkg::*;
  import sme_context_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic [15:0]   now_tick,

  // RESPONSEs from the rx intake
  input  logic          response_valid,
  output logic          response_ready,
  input  logic [15:0]   response_tag,
  input  logic          response_leg,
  input  logic [7:0]    response_scsi_status,

  // run-time row
  output logic          row_request_valid,
  output logic          row_request_write,
  output logic          row_request_peek,
  output logic [7:0]    row_request_context,
  output context_row_t  row_request_row,
  output logic          row_request_finish,
  output logic [1:0]    row_request_drop,
  input  logic          row_request_grant,
  output logic          row_release,
  input  logic          row_read_valid,
  input  logic          row_read_busy,
  input  context_row_t  row_read,

  // finishing writes of every requester
  output logic          finish_ready,
  input  logic          update_finish,
  input  logic [7:0]    update_context,
  input  context_row_t  update_row,

  // command half, for the firmware tag
  output logic          command_read_valid,
  input  logic          command_read_grant,
  output logic [7:0]    command_read_context,
  input  logic          command_read_data_valid,
  input  logic [95:0]   command_read_data,

  // completions to firmware
  output logic          cpl_valid,
  input  logic          cpl_ready,
  output logic [63:0]   cpl_data,

  // context map, once a completion is taken
  output logic          free_valid,
  output logic [7:0]    free_context,
  output logic          free_drain,
  output logic          quarantine_valid,
  output logic [7:0]    quarantine_context,

  // RESPONSE that names no live leg
  output logic          unmatched
);

  localparam int FINISH_DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    LOCK,
    WAIT_ROW,
    DECIDE,
    WRITE
  } state_t;

  typedef enum logic [1:0] {
    COMPLETION_IDLE,
    COMPLETION_READ,
    COMPLETION_WAIT,
    COMPLETION_BUILD
  } completion_state_t;

  // finished context waiting for its completion
  typedef struct packed {
    logic [7:0]  context_index;
    logic        quarantine;
    logic        cut_short;
    logic        old_context;
    logic [14:0] start_tick;
    logic [3:0]  status_b;
    logic [3:0]  status_a;
    logic [7:0]  scsi_b;
    logic [7:0]  scsi_a;
  } finish_entry_t;

  state_t            state;
  completion_state_t completion_state;

  logic         job_leg;
  logic [7:0]   job_context;
  logic [7:0]   job_scsi_status;
  context_row_t job_row;
  logic         job_busy;
  logic         job_write;
  logic         job_finish;
  logic [1:0]   job_drop;
  leg_row_t     job_leg_row;

  finish_entry_t finish_push_entry;
  finish_entry_t finish_entry;
  finish_entry_t completion_entry;
  logic          finish_full;
  logic          finish_valid;
  logic          finish_pop;
  logic [2:0]    finish_count;

  logic [15:0]   completion_elapsed;
  logic [15:0]   local_tick;
  logic [3:0]    completion_status;
  logic [15:0]   completion_tag;
  logic          completion_taken;

  // take a RESPONSE
  assign response_ready = state == IDLE;

  always_ff @(posedge clk) begin
    if (state == IDLE && response_valid) begin
      job_leg <= response_leg;
      job_context <= response_tag[7:0];
      job_scsi_status <= response_scsi_status;
    end
  end

  // step through one RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      unmatched <= 1'b0;
    end else begin
      unmatched <= 1'b0;
      case (state)
        IDLE: begin
          if (response_valid) begin
            if (response_tag[15:8] != 8'h00) begin
              unmatched <= 1'b1;
            end else begin
              state <= LOCK;
            end
          end
        end
        LOCK: begin
          if (row_request_grant) begin
            state <= WAIT_ROW;
          end
        end
        WAIT_ROW: begin
          if (row_read_valid) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          state <= WRITE;
        end
        default: begin
          if (!job_write) begin
            state <= IDLE;
            unmatched <= 1'b1;
          end else if (row_request_grant) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // End the leg. Data still due is dropped, and the completion follows
  // when the other leg has ended too.
  assign job_leg_row = job_row.legs[job_leg];

  always_ff @(posedge clk) begin
    if (state == WAIT_ROW && row_read_valid) begin
      job_row <= row_read;
      job_busy <= row_read_busy;
    end
    if (state == DECIDE) begin
      job_write <= job_busy && leg_active(job_leg_row.state);
      job_drop <= '0;
      job_drop[job_leg] <= job_leg_row.state != LEG_WAIT_RESPONSE;
      job_finish <= leg_finished(job_row.legs[!job_leg].state);
      job_row.legs[job_leg].state <= LEG_DONE;
      job_row.legs[job_leg].status <= (job_scsi_status == 8'h00) ? ST_GOOD : ST_CHECK_CONDITION;
      job_row.legs[job_leg].scsi_status <= job_scsi_status;
    end
  end

  assign row_request_valid = state == LOCK || (state == WRITE && job_write);
  assign row_request_write = state == WRITE;
  assign row_request_peek = 1'b0;
  assign row_request_context = job_context;
  assign row_request_row = job_row;
  assign row_request_finish = job_finish;
  assign row_request_drop = job_drop;
  assign row_release = state == WRITE && !job_write;

  // Queue finished contexts. The port holds back a finishing write unless
  // there is room for it and for the one already on its way.
  assign finish_ready = 4'(finish_count) + 4'(update_finish) < 4'(FINISH_DEPTH);

  always_comb begin
    finish_push_entry.context_index = update_context;
    finish_push_entry.quarantine = row_quarantines(update_row);
    finish_push_entry.cut_short = 1'b0;
    for (int leg = 0; leg < 2; leg++) begin
      if (update_row.legs[leg].state == LEG_DONE && !update_row.legs[leg].final_burst) begin
        finish_push_entry.cut_short = 1'b1;
      end
    end
    finish_push_entry.old_context = update_row.old_context;
    finish_push_entry.start_tick = update_row.start_tick;
    finish_push_entry.status_a = update_row.legs[0].status;
    finish_push_entry.status_b = update_row.legs[1].status;
    finish_push_entry.scsi_a = update_row.legs[0].scsi_status;
    finish_push_entry.scsi_b = update_row.legs[1].scsi_status;
  end

  sme_sync_fifo #(
    .WIDTH ($bits(finish_entry_t)),
    .DEPTH (FINISH_DEPTH)
  ) u_finish_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_enable (test_enable),
    .clear     (1'b0),
    .push      (update_finish),
    .push_data (finish_push_entry),
    .full      (finish_full),
    .valid     (finish_valid),
    .pop       (finish_pop),
    .pop_data  (finish_entry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_count <= '0;
    end else begin
      finish_count <= finish_count + 3'(update_finish) - 3'(finish_pop);
    end
  end

  // build one completion at a time
  assign finish_pop = completion_state == COMPLETION_IDLE && finish_valid && !cpl_valid;
  assign command_read_valid = completion_state == COMPLETION_READ;
  assign command_read_context = completion_entry.context_index;
  assign completion_taken = cpl_valid && cpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_state <= COMPLETION_IDLE;
      cpl_valid <= 1'b0;
    end else begin
      case (completion_state)
        COMPLETION_IDLE: begin
          if (finish_pop) begin
            completion_state <= COMPLETION_READ;
          end
        end
        COMPLETION_READ: begin
          if (command_read_grant) begin
            completion_state <= COMPLETION_WAIT;
          end
        end
        COMPLETION_WAIT: begin
          if (command_read_data_valid) begin
            completion_state <= COMPLETION_BUILD;
          end
        end
        default: begin
          completion_state <= COMPLETION_IDLE;
        end
      endcase
      if (completion_state == COMPLETION_BUILD) begin
        cpl_valid <= 1'b1;
      end else if (cpl_ready) begin
        cpl_valid <= 1'b0;
      end
    end
  end

  // The timer comes from the supervisor, so take a local copy before the
  // subtraction.
  always_ff @(posedge clk) begin
    local_tick <= now_tick;
  end

  always_ff @(posedge clk) begin
    if (finish_pop) begin
      completion_entry <= finish_entry;
    end
    if (completion_state == COMPLETION_WAIT) begin
      completion_tag <= command_read_data[CMD_FIRMWARE_TAG_LSB +: 16];
      completion_elapsed <= {completion_entry.old_context, local_tick[14:0] - completion_entry.start_tick};
      completion_status <= (completion_entry.status_a > completion_entry.status_b) ? completion_entry.status_a
                                                                                   : completion_entry.status_b;
    end
  end

  // The elapsed field saturates at 12 bits.
  always_ff @(posedge clk) begin
    if (completion_state == COMPLETION_BUILD) begin
      cpl_data[15:0] <= completion_tag;
      cpl_data[23:16] <= completion_entry.context_index;
      cpl_data[27:24] <= completion_status;
      cpl_data[31:28] <= completion_entry.status_a;
      cpl_data[35:32] <= completion_entry.status_b;
      cpl_data[43:36] <= completion_entry.scsi_a;
      cpl_data[51:44] <= completion_entry.scsi_b;
      cpl_data[63:52] <= (completion_elapsed[15:12] != 4'h0) ? 12'hFFF : completion_elapsed[11:0];
    end
  end

  // Free or quarantine the context once firmware has its completion. A leg
  // that got its RESPONSE before its last XFER_RDY was accepted may still
  // have an XFER_RDY on another lane, so that free drains the receive path
  // like a release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_drain <= 1'b0;
      quarantine_valid <= 1'b0;
    end else begin
      free_valid <= completion_taken && !completion_entry.quarantine;
      free_drain <= completion_taken && !completion_entry.quarantine && completion_entry.cut_short;
      quarantine_valid <= completion_taken && completion_entry.quarantine;
    end
  end

  always_ff @(posedge clk) begin
    if (completion_taken) begin
      free_context <= completion_entry.context_index;
      quarantine_context <= completion_entry.context_index;
    end
  end

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!update_finish || !finish_full);
    end
  end
`endif

endmodule
