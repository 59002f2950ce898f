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

  // room for the next frame's run
  output logic       credit,

  // first status of a run that the supervisor must act on
  output logic       valid,
  output logic [2:0] code,
  output logic       command,
  output logic [7:0] context_index,
  input  logic       pop
);

  localparam int INDEX_BITS = POINTER_BITS - 1;
  localparam logic [COUNT_BITS-1:0] COUNT_LIMIT = '1;

  // Frames of one kind of one context that a lane takes one after another
  // form a run, and each run keeps one entry. A run reports at most one
  // status to the supervisor, its first failure or a COMMAND frame's ACK,
  // because a leg acts only on the first. The feeders start a frame only
  // while the queue has room for a new run, so no status is ever lost. A
  // new write in a context marks the runs of the context's earlier writes
  // stale, and their statuses are then counted but never reported.
  logic [DEPTH-1:0][7:0]            entry_context;
  logic [DEPTH-1:0]                 entry_command;
  logic [DEPTH-1:0][COUNT_BITS-1:0] entry_count;
  logic [DEPTH-1:0]                 entry_stale;
  logic [DEPTH-1:0]                 entry_coded;
  logic [DEPTH-1:0][2:0]            entry_code;

  // tail takes new runs, report follows the statuses, supervise the pops
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] report;
  logic [POINTER_BITS-1:0] supervise;
  logic [COUNT_BITS-1:0]   reported;


  logic [INDEX_BITS-1:0]   newest;
  logic [INDEX_BITS-1:0]   report_index;
  logic [INDEX_BITS-1:0]   supervise_index;
  logic                    append;
  logic                    push;
  logic [INDEX_BITS-1:0]   following_index;
  logic                    report_match;
  logic                    following_match;
  logic [INDEX_BITS-1:0]   status_index;
  logic                    status_counted;
  logic                    interesting;
  logic [COUNT_BITS-1:0]   reported_before;
  logic [COUNT_BITS-1:0]   report_count;
  logic                    report_done;
  logic                    supervise_exists;
  logic                    supervise_behind;
  logic                    supervise_idle;
  logic                    advance;
  logic [POINTER_BITS-1:0] report_difference;
  logic [POINTER_BITS-1:0] tail_next;
  logic [POINTER_BITS-1:0] report_next;
  logic [POINTER_BITS-1:0] supervise_next;
  logic [POINTER_BITS-1:0] oldest_next;
  logic [POINTER_BITS-1:0] used_next;

  assign newest = INDEX_BITS'(tail - 1'b1);
  assign report_index = report[INDEX_BITS-1:0];
  assign supervise_index = supervise[INDEX_BITS-1:0];

  // join the newest run while it still waits for a status
  assign append = start_valid && report != tail
               && entry_context[newest] == start_context && entry_command[newest] == start_command
               && !entry_stale[newest] && entry_count[newest] != COUNT_LIMIT;
  assign push = start_valid && !append;

  // Count the statuses of the run being reported. A lane reset that meets
  // a frame's start can drop that frame without a status, so a status of
  // the following run ends the current one early.
  assign following_index = report_index + 1'b1;
  assign report_match = report != tail && entry_context[report_index] == status_context
                     && entry_command[report_index] == status_command;
  assign following_match = report + 1'b1 != tail && entry_context[following_index] == status_context
                        && entry_command[following_index] == status_command;
  assign status_counted = status_valid && (report_match || following_match);
  assign status_index = report_match ? report_index : following_index;
  assign interesting = status_code != TXS_ACK || status_command;
  assign reported_before = report_match ? reported : '0;
  assign report_count = entry_count[status_index] + COUNT_BITS'(append && newest == status_index);
  assign report_done = status_counted && reported_before + 1'b1 == report_count;

  // the supervisor's entry, which is passed once it can report nothing more
  assign report_difference = report - supervise;
  assign supervise_exists = supervise != tail;
  assign supervise_behind = report_difference != '0 && report_difference <= POINTER_BITS'(DEPTH);
  assign valid = supervise_exists && entry_coded[supervise_index] && !entry_stale[supervise_index];
  assign supervise_idle = entry_stale[supervise_index] || (supervise_behind && !entry_coded[supervise_index]);
  assign advance = supervise_exists && ((pop && valid) || supervise_idle);

  assign code = entry_code[supervise_index];
  assign command = entry_command[supervise_index];
  assign context_index = entry_context[supervise_index];

  // step the pointers
  assign tail_next = tail + POINTER_BITS'(push);
  assign report_next = report + POINTER_BITS'(status_counted && !report_match) + POINTER_BITS'(report_done);
  assign supervise_next = supervise + POINTER_BITS'(advance);

  always_comb begin
    logic [POINTER_BITS-1:0] difference;
    difference = report_next - supervise_next;
    oldest_next = (difference != '0 && difference <= POINTER_BITS'(DEPTH)) ? supervise_next : report_next;
    used_next = tail_next - oldest_next;
  end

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
      credit <= used_next < POINTER_BITS'(DEPTH);
    end
  end

  // runs
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic push_here;
    logic report_here;

    assign push_here = push && tail[INDEX_BITS-1:0] == INDEX_BITS'(index);
    assign report_here = status_counted && status_index == INDEX_BITS'(index);

    always_ff @(posedge clk) begin
      if (push_here) begin
        entry_context[index] <= start_context;
        entry_command[index] <= start_command;
      end
      if (push_here) begin
        entry_count[index] <= COUNT_BITS'(1);
      end else if (append && newest == INDEX_BITS'(index)) begin
        entry_count[index] <= entry_count[index] + 1'b1;
      end
      if (report_here && interesting && !entry_coded[index]) begin
        entry_code[index] <= status_code;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || push_here) begin
        entry_stale[index] <= 1'b0;
        entry_coded[index] <= 1'b0;
      end else begin
        if (allocate_valid && entry_context[index] == allocate_context) begin
          entry_stale[index] <= 1'b1;
        end
        if (report_here && interesting) begin
          entry_coded[index] <= 1'b1;
        end
      end
    end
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
