// Frame status queue of one lane
module sme_status_queue
  import sme_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int COUNT_BITS = 5,
  localparam int POINTER_BITS = $clog2(DEPTH) + 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  // frame started by the lane's feeder, registered
  input  logic       start_valid,
  input  logic       start_command,
  input  logic [7:0] start_context,

  // context taken by a new write, registered
  input  logic       allocate_valid,
  input  logic [7:0] allocate_context,

  // status of one frame, in the order the lane took them
  input  logic       status_valid,
  input  logic [2:0] status_code,
  input  logic       status_command,
  input  logic [7:0] status_context,
  input  logic [2:0] now_low,

  // room for the next frame's run
  output logic       credit,

  // First status of a run that the supervisor must act on, registered. The
  // entry shown is that of the cycle before, and a pop takes the entry that
  // the queue holds then.
  output logic       valid,
  output logic [2:0] code,
  output logic       command,
  output logic [7:0] context_index,
  output logic [2:0] tick,
  input  logic       pop
);

  localparam int INDEX_BITS = POINTER_BITS - 1;
  localparam logic [COUNT_BITS-1:0] COUNT_LIMIT = '1;

  // Frames of one kind of one context that a lane takes one after another
  // form a run, and each run keeps one entry. A run reports at most one
  // status to the supervisor, its first failure or a COMMAND frame's ACK,
  // because a leg acts only on the first. The feeder starts a frame only
  // while the queue has room for a new run, so no status is ever lost. A
  // new write in a context marks the runs of the context's earlier writes
  // stale, and their statuses are then counted but never reported.
  logic [DEPTH-1:0][7:0]            entry_context;
  logic [DEPTH-1:0]                 entry_command;
  logic [DEPTH-1:0][COUNT_BITS-1:0] entry_count;
  logic [DEPTH-1:0]                 entry_stale;
  logic [DEPTH-1:0]                 entry_coded;
  logic [DEPTH-1:0][2:0]            entry_code;
  logic [DEPTH-1:0][2:0]            entry_tick;

  // tail takes new runs, report follows the statuses, supervise the pops
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] report;
  logic [POINTER_BITS-1:0] supervise;
  logic [COUNT_BITS-1:0]   reported;

  // copy of the newest run
  logic [7:0]              last_context;
  logic                    last_command;
  logic                    last_stale;
  logic [COUNT_BITS-1:0]   last_count;

  logic                    append;
  logic                    push;
  logic [INDEX_BITS-1:0]   report_index;
  logic [INDEX_BITS-1:0]   following_index;
  logic [INDEX_BITS-1:0]   status_index;
  logic [INDEX_BITS-1:0]   supervise_index;
  logic                    report_match;
  logic                    following_match;
  logic                    status_counted;
  logic                    interesting;
  logic [COUNT_BITS-1:0]   reported_before;
  logic [COUNT_BITS-1:0]   status_count;
  logic                    report_done;
  logic [POINTER_BITS-1:0] report_lead;
  logic                    supervise_exists;
  logic                    supervise_behind;
  logic                    advance;
  logic                    ready;
  logic [POINTER_BITS-1:0] used;
  logic [POINTER_BITS-1:0] tail_next;
  logic [POINTER_BITS-1:0] report_next;
  logic [POINTER_BITS-1:0] supervise_next;
  logic [POINTER_BITS-1:0] lead_next;
  logic [POINTER_BITS-1:0] used_next;

  // join the newest run while it still waits for a status
  assign append = start_valid && report != tail && last_context == start_context && last_command == start_command
               && !last_stale && last_count != COUNT_LIMIT;
  assign push = start_valid && !append;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_stale <= 1'b0;
    end else if (push) begin
      last_stale <= 1'b0;
    end else if (allocate_valid && last_context == allocate_context) begin
      last_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      last_context <= start_context;
      last_command <= start_command;
    end
    if (start_valid) begin
      last_count <= push ? COUNT_BITS'(1) : last_count + 1'b1;
    end
  end

  // Count the statuses of the run being reported. A lane reset that meets
  // a frame's start can drop that frame without a status, so a status of
  // the following run ends the current one early.
  assign report_index = report[INDEX_BITS-1:0];
  assign following_index = report_index + 1'b1;
  assign report_match = report != tail && entry_context[report_index] == status_context
                     && entry_command[report_index] == status_command;
  assign following_match = report + 1'b1 != tail && entry_context[following_index] == status_context
                        && entry_command[following_index] == status_command;
  assign status_counted = status_valid && (report_match || following_match);
  assign status_index = report_match ? report_index : following_index;
  assign interesting = status_code != TXS_ACK || status_command;
  assign reported_before = report_match ? reported : '0;
  assign status_count = (append && status_index == INDEX_BITS'(tail - 1'b1)) ? last_count + 1'b1 : entry_count[status_index];
  assign report_done = status_counted && reported_before + 1'b1 == status_count;

  // The supervisor's entry is passed once it can report nothing more.
  assign supervise_index = supervise[INDEX_BITS-1:0];
  assign report_lead = report - supervise;
  assign supervise_exists = supervise != tail;
  assign supervise_behind = report_lead != '0 && report_lead <= POINTER_BITS'(DEPTH);
  assign ready = supervise_exists && entry_coded[supervise_index] && !entry_stale[supervise_index];
  assign advance = supervise_exists
                && ((pop && ready) || entry_stale[supervise_index] || (supervise_behind && !entry_coded[supervise_index]));

  // register the supervisor's view, which crosses the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= ready && !(pop && ready);
    end
  end

  always_ff @(posedge clk) begin
    code <= entry_code[supervise_index];
    command <= entry_command[supervise_index];
    context_index <= entry_context[supervise_index];
    tick <= entry_tick[supervise_index];
  end

  // step the pointers
  assign tail_next = tail + POINTER_BITS'(push);
  assign report_next = report + POINTER_BITS'(status_counted && !report_match) + POINTER_BITS'(report_done);
  assign supervise_next = supervise + POINTER_BITS'(advance);
  assign lead_next = report_next - supervise_next;
  assign used_next = tail_next - ((lead_next != '0 && lead_next <= POINTER_BITS'(DEPTH)) ? supervise_next : report_next);
  assign used = tail - ((report_lead != '0 && report_lead <= POINTER_BITS'(DEPTH)) ? supervise : report);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      report <= '0;
      supervise <= '0;
      reported <= '0;
      credit <= 1'b0;
    end else begin
      tail <= tail_next;
      report <= report_next;
      supervise <= supervise_next;
      if (status_counted) begin
        reported <= report_done ? '0 : reported_before + 1'b1;
      end
      // A feeder starts at most one frame in ten cycles, so the credit may
      // lag the pointers by the cycle of this register.
      credit <= used < POINTER_BITS'(DEPTH) && !(start_valid && used == POINTER_BITS'(DEPTH - 1));
    end
  end

  // runs, each field on a gated clock of its own
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic push_here;
    logic append_here;
    logic report_here;
    logic kind_clk;
    logic count_clk;
    logic code_clk;

    // Keep each field in a register of its own, because a memory written
    // on several clocks cannot be mapped to flops.
    logic [7:0]            run_context;
    logic                  run_command;
    logic [COUNT_BITS-1:0] run_count;
    logic [2:0]            run_code;
    logic [2:0]            run_tick;
    logic                  run_stale;
    logic                  run_coded;

    assign push_here = push && tail[INDEX_BITS-1:0] == INDEX_BITS'(index);
    assign append_here = append && INDEX_BITS'(tail - 1'b1) == INDEX_BITS'(index);
    assign report_here = status_counted && interesting && status_index == INDEX_BITS'(index);

    sme_clock_gate u_kind_gate (
      .clk         (clk),
      .enable      (push_here),
      .test_enable (test_enable),
      .gated_clk   (kind_clk)
    );

    sme_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (push_here || append_here),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    sme_clock_gate u_code_gate (
      .clk         (clk),
      .enable      (report_here && !run_coded),
      .test_enable (test_enable),
      .gated_clk   (code_clk)
    );

    always_ff @(posedge kind_clk) begin
      run_context <= start_context;
      run_command <= start_command;
    end

    always_ff @(posedge count_clk) begin
      run_count <= push_here ? COUNT_BITS'(1) : last_count + 1'b1;
    end

    always_ff @(posedge code_clk) begin
      run_code <= status_code;
      run_tick <= now_low;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || push_here) begin
        run_stale <= 1'b0;
        run_coded <= 1'b0;
      end else begin
        if (allocate_valid && run_context == allocate_context) begin
          run_stale <= 1'b1;
        end
        if (report_here) begin
          run_coded <= 1'b1;
        end
      end
    end

    assign entry_context[index] = run_context;
    assign entry_command[index] = run_command;
    assign entry_count[index] = run_count;
    assign entry_code[index] = run_code;
    assign entry_tick[index] = run_tick;
    assign entry_stale[index] = run_stale;
    assign entry_coded[index] = run_coded;
  end

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (used_next <= POINTER_BITS'(DEPTH))
        else $error("status queue: a run was started with no room");
      assert (!status_valid || status_counted)
        else $error("status queue: a status matches no waiting frame");
    end
  end
`endif

endmodule
