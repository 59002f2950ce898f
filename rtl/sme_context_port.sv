// Run-time context row port
module sme_context_port
  import sme_context_pkg::*;
#(
  parameter int REQUESTERS = PORT_REQUESTERS
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,

  // A read takes the row's lock, a write with the lock held returns it.
  // The splitter writes fresh rows without a lock and waits while another
  // requester holds one. A peek reads without taking the lock.
  input  logic [REQUESTERS-1:0]          request_valid,
  input  logic [REQUESTERS-1:0]          request_write,
  input  logic [REQUESTERS-1:0]          request_peek,
  input  logic [REQUESTERS-1:0][7:0]     request_context,
  input  context_row_t [REQUESTERS-1:0]  request_row,
  input  logic [REQUESTERS-1:0]          request_finish,
  input  logic [REQUESTERS-1:0][1:0]     request_drop,
  output logic [REQUESTERS-1:0]          request_grant,
  input  logic [REQUESTERS-1:0]          release_lock,

  // Row read, four cycles after the grant. Busy means that the context's
  // row was written by the splitter and has not finished since, so the row
  // holds a command of the current reset.
  output logic [REQUESTERS-1:0]          read_valid,
  output logic                           read_peek,
  output logic [7:0]                     read_context,
  output logic                           read_busy,
  output context_row_t                   read_row,

  // Every write, two cycles after its grant. A finishing write drops the
  // work of both legs, which also frees staging entries that were kept for
  // a leg that ended without copying them.
  input  logic                           finish_ready,
  output logic                           update_valid,
  output logic [7:0]                     update_context,
  output context_row_t                   update_row,
  output logic                           update_finish,
  output logic [1:0]                     update_drop
);

  logic [REQUESTERS-1:0]      lock_valid;
  logic [REQUESTERS-1:0][7:0] lock_context;

  logic [REQUESTERS-1:0] locked_by_other;
  logic [REQUESTERS-1:0] eligible;
  logic [REQUESTERS-1:0] write_eligible;
  logic [REQUESTERS-1:0] read_eligible;
  logic [REQUESTERS-1:0] write_grant;
  logic [REQUESTERS-1:0] read_grant;

  logic                  sram_enable;
  logic                  sram_write;
  logic [7:0]            sram_address;
  context_row_t          sram_write_row;
  context_row_t          sram_read_row;
  logic                  sram_peek;
  logic [REQUESTERS-1:0] access_grant;
  logic                  access_write;
  logic                  access_peek;
  logic                  access_finish;
  logic                  access_fresh;
  logic [1:0]            access_drop;
  logic [7:0]            access_address;
  logic [REQUESTERS-1:0] read_owner;
  logic [REQUESTERS-1:0] read_owner_out;
  logic                  read_peek_out;
  logic [7:0]            read_context_out;
  logic                  read_busy_out;
  logic [255:0]          busy_map;
  logic                  update_fresh;

  // hold off requests for a row that another requester has locked
  always_comb begin
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      locked_by_other[requester] = 1'b0;
      for (int holder = 0; holder < REQUESTERS; holder++) begin
        if (holder != requester && lock_valid[holder] && lock_context[holder] == request_context[requester]) begin
          locked_by_other[requester] = 1'b1;
        end
      end
    end
  end

  // A finishing write also waits for the one in the stage below to be
  // counted by the merger.
  assign eligible = request_valid & ~locked_by_other
                  & (~request_write | ~request_finish | {REQUESTERS{finish_ready && !access_finish}});
  assign write_eligible = eligible & request_write;
  assign read_eligible = eligible & ~request_write;

  // Writes go first, lowest index first, because each one ends a lock
  // that others may be waiting on. Reads share the rest by round robin.
  assign write_grant = write_eligible & (~write_eligible + 1'b1);

  sme_round_robin #(
    .N (REQUESTERS)
  ) u_read_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (read_eligible),
    .advance (!(|write_eligible)),
    .grant   (read_grant)
  );

  assign request_grant = (|write_eligible) ? write_grant : read_grant;

  // track the locks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_valid <= '0;
      lock_context <= '0;
    end else begin
      for (int requester = 0; requester < REQUESTERS; requester++) begin
        if (request_grant[requester] && !request_write[requester] && !request_peek[requester]) begin
          lock_valid[requester] <= 1'b1;
          lock_context[requester] <= request_context[requester];
        end else if ((request_grant[requester] && request_write[requester]) || release_lock[requester]) begin
          lock_valid[requester] <= 1'b0;
        end
      end
    end
  end

  // Register the grant, then the granted access beside the macro. The
  // wide row mux is driven by the registered grant, so the arbiter does
  // not reach 128 mux selects in its own cycle. A requester keeps its row
  // unchanged for the cycle after its write is granted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_grant <= '0;
      access_write <= 1'b0;
      access_peek <= 1'b0;
      access_finish <= 1'b0;
      access_fresh <= 1'b0;
      access_drop <= '0;
    end else begin
      access_grant <= request_grant;
      access_write <= |(request_grant & request_write);
      access_peek <= |(request_grant & request_peek);
      access_finish <= |(request_grant & request_write & request_finish);
      access_fresh <= request_grant[PORT_SPLITTER] && request_write[PORT_SPLITTER];
      access_drop <= '0;
      for (int requester = 0; requester < REQUESTERS; requester++) begin
        if (request_grant[requester] && request_write[requester]) begin
          access_drop <= request_finish[requester] ? 2'b11 : request_drop[requester];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      if (request_grant[requester]) begin
        access_address <= request_context[requester];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      read_owner <= '0;
      sram_peek <= 1'b0;
      update_valid <= 1'b0;
      update_finish <= 1'b0;
      update_fresh <= 1'b0;
      update_drop <= '0;
    end else begin
      sram_enable <= |access_grant;
      sram_write <= access_write;
      read_owner <= access_write ? '0 : access_grant;
      sram_peek <= access_peek;
      update_valid <= access_write;
      update_finish <= access_finish;
      update_fresh <= access_fresh;
      update_drop <= access_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (|access_grant) begin
      sram_address <= access_address;
    end
  end

  // The write row and the read register load on gated clocks.
  logic write_row_clk;
  logic read_row_clk;

  sme_clock_gate u_write_row_gate (
    .clk         (clk),
    .enable      (access_write),
    .test_enable (test_enable),
    .gated_clk   (write_row_clk)
  );

  sme_clock_gate u_read_row_gate (
    .clk         (clk),
    .enable      (|read_owner_out),
    .test_enable (test_enable),
    .gated_clk   (read_row_clk)
  );

  always_ff @(posedge write_row_clk) begin
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      if (access_grant[requester]) begin
        sram_write_row <= request_row[requester];
      end
    end
  end

  assign update_context = sram_address;
  assign update_row = sram_write_row;

  sram_256x128 u_runtime_half (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_address),
    .wdata (sram_write_row),
    .rdata (sram_read_row)
  );

  // Mark rows written by the splitter until their finishing write. The
  // busy map resets with the core, so rows left from before a reset are
  // never taken as live.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_map <= '0;
    end else if (update_valid && update_fresh) begin
      busy_map[sram_address] <= 1'b1;
    end else if (update_valid && update_finish) begin
      busy_map[sram_address] <= 1'b0;
    end
  end

  // register the read data beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_owner_out <= '0;
      read_valid <= '0;
    end else begin
      read_owner_out <= read_owner;
      read_valid <= read_owner_out;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_owner) begin
      read_peek_out <= sram_peek;
      read_context_out <= sram_address;
      read_busy_out <= busy_map[sram_address];
    end
    if (|read_owner_out) begin
      read_peek <= read_peek_out;
      read_context <= read_context_out;
      read_busy <= read_busy_out;
    end
  end

  always_ff @(posedge read_row_clk) begin
    read_row <= sram_read_row;
  end

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // lock protocol
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      for (int requester = 0; requester < REQUESTERS; requester++) begin
        assert (!(request_grant[requester] && !request_write[requester] && !request_peek[requester])
                || !lock_valid[requester]);
        assert (!(request_grant[requester] && request_write[requester] && lock_valid[requester])
                || lock_context[requester] == request_context[requester]);
        assert (!release_lock[requester] || (lock_valid[requester] && !request_grant[requester]));
      end
      assert ((request_grant & (request_grant - 1'b1)) == '0);
      assert (!request_grant[PORT_SPLITTER] || (request_write[PORT_SPLITTER] && !request_finish[PORT_SPLITTER]));
    end
  end
`endif

endmodule
