// Data fetch and staging entry table
module sme_fetch
  import sme_pkg::*;
#(
  parameter int CAP = 16,
  parameter int MAX_OUTSTANDING_BEATS = 256
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      rst_both_n,

  // entry lookup, one per leg
  input  logic [1:0]                lookup_valid,
  input  logic [1:0][7:0]           lookup_context,
  input  logic [1:0][13:0]          lookup_chunk,
  input  logic [1:0][47:0]          lookup_host_address,
  input  logic [1:0][23:0]          lookup_byte_count,
  input  logic [1:0]                lookup_attach,
  output logic [1:0]                lookup_done,
  output logic [1:0]                lookup_blocked,
  output logic [4:0]                lookup_entry,

  // entry released by a slot
  input  logic [1:0]                detach_valid,
  input  logic [1:0][4:0]           detach_entry,
  input  logic [1:0]                detach_copied,

  // a leg with a frame still to copy is not blocked
  input  logic [1:0]                copy_pending,

  output logic [31:0]               entry_ready,

  // drop, registered again here
  input  logic                      drop_in_valid,
  input  logic [7:0]                drop_in_context,
  input  logic [1:0]                drop_in_legs,

  // staging write
  output logic                      write_valid,
  input  logic                      write_ready,
  output logic [9:0]                write_address,
  output logic [255:0]              write_data,

  output logic                      read_error_valid,
  output logic [7:0]                read_error_context,
  output logic                      double_fetch,

  // AXI4 read master
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [AXI_ID_BITS-1:0]    axi_arid,
  output logic [AXI_ADDR_BITS-1:0]  axi_araddr,
  output logic [7:0]                axi_arlen,
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ID_BITS-1:0]    axi_rid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [AXI_DATA_BITS-1:0]  axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast
);

  localparam int ENTRIES = 32;
  localparam int BEAT_SLOTS = 3;
  localparam int CHUNK_BEATS = 32;

  // inputs registered beside the fetch
  logic                         drop_valid;
  logic [7:0]                   drop_context;
  logic [1:0]                   drop_legs;
  logic [1:0]                   lookup_valid_q;
  logic [1:0][7:0]              lookup_context_q;
  logic [1:0][13:0]             lookup_chunk_q;
  logic [1:0][47:0]             lookup_host_address_q;
  logic [1:0][23:0]             lookup_byte_count_q;
  logic [1:0]                   lookup_attach_q;
  logic [1:0]                   detach_valid_q;
  logic [1:0][4:0]              detach_entry_q;
  logic [1:0]                   detach_copied_q;
  logic [1:0]                   copy_pending_q;
  logic [1:0]                   answer_done;
  logic [1:0]                   answer_blocked;

  // entry table
  logic [ENTRIES-1:0]           used;
  logic [ENTRIES-1:0][7:0]      entry_context;
  logic [ENTRIES-1:0][13:0]     entry_chunk;
  logic [ENTRIES-1:0]           owner;
  logic [ENTRIES-1:0]           fetching;
  logic [ENTRIES-1:0]           bad;
  logic [ENTRIES-1:0][1:0]      copied;
  logic [ENTRIES-1:0][1:0]      dead;
  logic [ENTRIES-1:0][1:0]      attached;
  logic [ENTRIES-1:0][7:0]      stamp;
  logic [ENTRIES-1:0]           free_now;
  logic [ENTRIES-1:0]           held_for_other;
  logic [ENTRIES-1:0]           releasable;
  logic [ENTRIES-1:0]           entry_dropped;
  logic [7:0]                   stamp_counter;
  logic [255:0]                 context_released;
  logic [255:0]                 context_leg;
  logic [1:0]                   request_dead;
  logic [1:0]                   drop_now;

  // cap counts
  logic [1:0][3:0][3:0]         group_count;
  logic [1:0][5:0]              leg_count;
  logic [1:0]                   fetch_blocked;

  // lookup engine
  typedef enum logic [2:0] {
    LOOKUP_IDLE,
    LOOKUP_MATCH,
    LOOKUP_COMMIT,
    LOOKUP_WAIT1,
    LOOKUP_WAIT2
  } lookup_state_t;

  lookup_state_t                lookup_state;
  logic                         lookup_leg;
  logic                         lookup_turn;
  logic                         pick_valid;
  logic                         pick_leg;
  logic [7:0]                   request_context;
  logic [13:0]                  request_chunk;
  logic                         request_attach;
  logic [47:0]                  request_host_address;
  logic [23:0]                  request_byte_count;
  logic [23:0]                  bytes_left;
  logic [47:0]                  request_address;
  logic [5:0]                   request_beats;
  logic                         request_dropped;
  logic [ENTRIES-1:0]           match_q;
  logic [ENTRIES-1:0]           free_first;
  logic [ENTRIES-1:0]           free_first_q;
  logic                         free_seen;
  logic                         hit;
  logic [4:0]                   hit_entry;
  logic                         free_any;
  logic [4:0]                   free_entry;
  logic                         commit_ok;
  logic                         allocate;
  logic                         queue_full;

  // context marks and second reads
  logic                         refetch;
  logic [ENTRIES-1:0]           leading_dead;
  logic                         caught_up;
  logic [7:0]                   caught_up_context;
  logic                         caught_up_dead;
  logic                         mark_write;
  logic [7:0]                   mark_context;
  logic                         mark_released;
  logic                         mark_leg;
  logic                         drop_keeps;
  logic [1:0]                   queue_refetch;

  // release engine
  typedef enum logic [1:0] {
    RELEASE_IDLE,
    RELEASE_SCAN,
    RELEASE_CHECK,
    RELEASE_COMMIT
  } release_state_t;

  release_state_t               release_state;
  logic [5:0]                   scan_count;
  logic                         scan_valid;
  logic [4:0]                   scan_entry;
  logic                         scan_ok;
  logic [7:0]                   scan_stamp;
  logic                         rank_valid;
  logic [4:0]                   rank_entry;
  logic [7:0]                   rank_age;
  logic                         release_found;
  logic [4:0]                   release_entry;
  logic [7:0]                   release_age;
  logic                         release_want;
  logic                         release_ok;
  logic [7:0]                   release_context;
  logic                         release_lagging;
  logic                         release_free;

  // fetch queue
  logic [1:0][4:0]              queue_entry;
  logic [1:0][47:0]             queue_address;
  logic [1:0][5:0]              queue_beats;
  logic [1:0]                   queue_split;
  logic [1:0][5:0]              queue_first_beats;
  logic [1:0][5:0]              queue_second_beats;
  logic                         queue_head;
  logic                         queue_tail;
  logic [1:0]                   queue_count;
  logic                         queue_second;
  logic [7:0]                   request_boundary;
  logic                         request_split;
  logic [47:0]                  head_address;
  logic                         head_split;
  logic [5:0]                   burst_beats;
  logic [4:0]                   burst_first_word;
  logic                         burst_entry_last;
  logic                         issue;
  logic                         skip;

  // outstanding beats survive a core reset
  logic [8:0]                   outstanding;
  logic [8:0]                   orphan;

  // read data channel, registered at the port
  logic                         read_taken;
  logic                         read_last;
  logic [1:0]                   read_response;

  // burst tracking, in AR order
  logic [7:0][4:0]              track_entry;
  logic [7:0][4:0]              track_word;
  logic [7:0]                   track_entry_last;
  logic [2:0]                   track_head;
  logic [2:0]                   track_tail;
  logic [3:0]                   track_count;
  logic [4:0]                   beat_index;
  logic                         track_done;

  // beat buffer to staging, with one-hot head and tail
  logic [BEAT_SLOTS-1:0][255:0] beat_data;
  logic [BEAT_SLOTS-1:0][9:0]   beat_address;
  logic [BEAT_SLOTS-1:0]        beat_last;
  logic [BEAT_SLOTS-1:0]        beat_head;
  logic [BEAT_SLOTS-1:0]        beat_tail;
  logic [BEAT_SLOTS-1:0]        beat_fill;
  logic [1:0]                   beat_count;
  logic [2:0]                   beat_level;
  logic                         beat_push;
  logic                         write_last;
  logic                         beat_pop;
  logic [4:0]                   beat_entry;
  logic                         error_beat;
  logic                         error_q;
  logic [4:0]                   error_entry;
  logic                         error_reported;
  logic [7:0]                   error_context;

  // Register every interface to the dispatchers on this side. A dispatcher
  // keeps a lookup offered until it sees the answer, or drops it in the
  // cycle its context is dropped, and the commit checks that the lookup was
  // still offered in the cycle before, so a withdrawn lookup is never
  // committed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
      lookup_valid_q <= '0;
      detach_valid_q <= '0;
      copy_pending_q <= '0;
      lookup_done <= '0;
      lookup_blocked <= '0;
      entry_ready <= '0;
    end else begin
      drop_valid <= drop_in_valid;
      lookup_valid_q <= lookup_valid;
      detach_valid_q <= detach_valid;
      copy_pending_q <= copy_pending;
      lookup_done <= answer_done;
      lookup_blocked <= answer_blocked;
      entry_ready <= used & ~fetching & ~bad;
    end
  end

  always_ff @(posedge clk) begin
    drop_context <= drop_in_context;
    drop_legs <= drop_in_legs;
    lookup_context_q <= lookup_context;
    lookup_chunk_q <= lookup_chunk;
    lookup_host_address_q <= lookup_host_address;
    lookup_byte_count_q <= lookup_byte_count;
    lookup_attach_q <= lookup_attach;
    detach_entry_q <= detach_entry;
    detach_copied_q <= detach_copied;
    lookup_entry <= hit ? hit_entry : free_entry;
  end

  // entry conditions
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_now[e] = used[e] && !fetching[e] && (&(copied[e] | dead[e])) && !(|(attached[e] & ~dead[e]));
      held_for_other[e] = used[e] && !copied[e][!owner[e]] && !dead[e][!owner[e]];
      releasable[e] = held_for_other[e] && !fetching[e] && !bad[e] && copied[e][owner[e]] && attached[e] == 2'b00;
      entry_dropped[e] = drop_valid && entry_context[e] == drop_context;
    end
  end

  // Count in two registered steps. The lookup engine waits out the delay
  // after each allocation, so the cap is never passed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count <= '0;
      leg_count <= '0;
    end else begin
      for (int leg = 0; leg < 2; leg++) begin
        for (int group = 0; group < 4; group++) begin
          logic [3:0] sum;
          sum = '0;
          for (int e = 8 * group; e < 8 * group + 8; e++) begin
            sum = sum + 4'(held_for_other[e] && owner[e] == leg[0]);
          end
          group_count[leg][group] <= sum;
        end
        leg_count[leg] <= 6'(group_count[leg][0]) + 6'(group_count[leg][1]) + 6'(group_count[leg][2]) + 6'(group_count[leg][3]);
      end
    end
  end

  // choose a leg, alternating
  always_comb begin
    pick_valid = |lookup_valid_q;
    if (lookup_valid_q[0] && lookup_valid_q[1]) begin
      pick_leg = lookup_turn;
    end else begin
      pick_leg = lookup_valid_q[1];
    end
  end

  assign request_dropped = drop_valid && drop_context == request_context && drop_legs[lookup_leg];

  // a drop of the request's context in the cycles before its entry exists
  assign drop_now = (drop_valid && drop_context == request_context) ? drop_legs : 2'b00;

  // A chunk has at most one entry that is live for a leg, so the match is
  // one-hot.
  always_comb begin
    hit = |match_q;
    hit_entry = '0;
    free_any = |free_first_q;
    free_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit_entry = hit_entry | ({5{match_q[e]}} & 5'(e));
      free_entry = free_entry | ({5{free_first_q[e]}} & 5'(e));
    end
  end

  // first free entry
  always_comb begin
    free_seen = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_first[e] = !used[e] && !free_seen;
      free_seen = free_seen | !used[e];
    end
  end

  assign queue_full = queue_count == 2'd2;
  assign commit_ok = lookup_state == LOOKUP_COMMIT && lookup_valid_q[lookup_leg] && !request_dropped;
  assign allocate = commit_ok && !hit && free_any && !queue_full && leg_count[lookup_leg] < 6'(CAP);

  always_comb begin
    answer_done = '0;
    answer_blocked = '0;
    if (commit_ok && (hit || allocate)) begin
      answer_done[lookup_leg] = 1'b1;
    end
    if (commit_ok && !(hit || allocate)) begin
      answer_blocked[lookup_leg] = 1'b1;
    end
  end

  // lookup sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_state <= LOOKUP_IDLE;
      lookup_turn <= 1'b0;
      lookup_leg <= 1'b0;
      fetch_blocked <= '0;
    end else begin
      case (lookup_state)
        LOOKUP_IDLE: begin
          if (pick_valid && !release_want && release_state != RELEASE_CHECK && release_state != RELEASE_COMMIT) begin
            lookup_state <= LOOKUP_MATCH;
            lookup_leg <= pick_leg;
            lookup_turn <= !pick_leg;
          end
        end
        LOOKUP_MATCH: begin
          lookup_state <= request_dropped ? LOOKUP_WAIT1 : LOOKUP_COMMIT;
        end
        LOOKUP_COMMIT: begin
          lookup_state <= LOOKUP_WAIT1;
        end
        LOOKUP_WAIT1: begin
          lookup_state <= LOOKUP_WAIT2;
        end
        default: begin
          lookup_state <= LOOKUP_IDLE;
        end
      endcase

      // A leg is blocked from a lookup refused by its cap or for want of a
      // free entry, while it has nothing else to copy, until it could fetch
      // again. A full staging buffer blocks too, because the two legs' own
      // entries and those waiting on their owners can fill it below the cap.
      for (int leg = 0; leg < 2; leg++) begin
        if (commit_ok && lookup_leg == leg[0] && !hit && !allocate && !copy_pending_q[leg]
            && (leg_count[leg] >= 6'(CAP) || !free_any)) begin
          fetch_blocked[leg] <= 1'b1;
        end else if ((leg_count[leg] < 6'(CAP) && !(&used)) || copy_pending_q[leg] || release_free) begin
          fetch_blocked[leg] <= 1'b0;
        end
      end
    end
  end

  // Take the request in the idle cycle, and work out the match, the read
  // and whether it is a second read in the next one.
  always_ff @(posedge clk) begin
    if (lookup_state == LOOKUP_IDLE) begin
      request_context <= lookup_context_q[pick_leg];
      request_chunk <= lookup_chunk_q[pick_leg];
      request_attach <= lookup_attach_q[pick_leg];
      request_host_address <= lookup_host_address_q[pick_leg];
      request_byte_count <= lookup_byte_count_q[pick_leg];
    end
    request_address <= request_host_address + {24'd0, request_chunk, 10'd0};
    if (bytes_left[23:10] != '0) begin
      request_beats <= 6'd32;
    end else begin
      request_beats <= 6'((11'(bytes_left[9:0]) + 11'd31) >> 5);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      match_q[e] <= used[e] && !dead[e][lookup_leg] && entry_context[e] == request_context && entry_chunk[e] == request_chunk;
    end
    free_first_q <= free_first;
    request_dead <= (!context_released[request_context] && context_leg[request_context] ? {!lookup_leg, lookup_leg} : 2'b00) | drop_now;
    refetch <= context_released[request_context] && context_leg[request_context] == lookup_leg;
  end

  assign bytes_left = request_byte_count - {request_chunk, 10'd0};

  // Scan the entries for the oldest one that only its owner has copied,
  // one entry a cycle through three registered steps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_state <= RELEASE_IDLE;
      scan_count <= '0;
      scan_valid <= 1'b0;
      rank_valid <= 1'b0;
      release_found <= 1'b0;
    end else begin
      scan_valid <= release_state == RELEASE_SCAN && scan_count < 6'd32;
      rank_valid <= scan_valid && scan_ok;
      case (release_state)
        RELEASE_IDLE: begin
          scan_count <= '0;
          release_found <= 1'b0;
          if (fetch_blocked == 2'b11) begin
            release_state <= RELEASE_SCAN;
          end
        end
        RELEASE_SCAN: begin
          if (fetch_blocked != 2'b11) begin
            release_state <= RELEASE_IDLE;
          end else if (scan_count < 6'd34) begin
            scan_count <= scan_count + 6'd1;
          end else if (release_want) begin
            release_state <= RELEASE_CHECK;
          end else if (!release_found) begin
            release_state <= RELEASE_IDLE;
          end
          if (rank_valid && (!release_found || rank_age > release_age)) begin
            release_found <= 1'b1;
          end
        end
        RELEASE_CHECK: begin
          release_state <= RELEASE_COMMIT;
        end
        default: begin
          release_state <= RELEASE_IDLE;
        end
      endcase
    end
  end

  assign release_want = release_state == RELEASE_SCAN && scan_count == 6'd34 && release_found
                     && lookup_state == LOOKUP_IDLE && fetch_blocked == 2'b11;

  always_ff @(posedge clk) begin
    scan_entry <= 5'(scan_count);
    scan_ok <= releasable[5'(scan_count)];
    scan_stamp <= stamp[5'(scan_count)];
    rank_entry <= scan_entry;
    rank_age <= stamp_counter - scan_stamp;
    if (release_state == RELEASE_SCAN && rank_valid && (!release_found || rank_age > release_age)) begin
      release_entry <= rank_entry;
      release_age <= rank_age;
    end
  end

  // Check the chosen entry again, since it may have changed while the scan
  // went on, then release it in the next cycle.
  always_ff @(posedge clk) begin
    release_ok <= releasable[release_entry];
    release_context <= entry_context[release_entry];
    release_lagging <= !owner[release_entry];
  end

  // A release waits for a cycle without a drop, so that the context marks
  // need only one write.
  assign release_free = release_state == RELEASE_COMMIT && release_ok && !drop_valid;

  // The lagging leg has caught up with its released chunks when it hits an
  // entry that the other leg fetched. Its mark is cleared a cycle later.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      leading_dead[e] = dead[e][!lookup_leg];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      caught_up <= 1'b0;
    end else begin
      caught_up <= commit_ok && refetch && |(match_q & (owner ^ {ENTRIES{lookup_leg}}));
    end
  end

  always_ff @(posedge clk) begin
    caught_up_context <= request_context;
    caught_up_dead <= |(match_q & leading_dead);
  end

  // leading leg dropped alone
  assign drop_keeps = drop_legs != 2'b11 && context_released[drop_context] && context_leg[drop_context] != drop_legs[1];

  // choose the mark write
  always_comb begin
    if (drop_valid) begin
      mark_write = 1'b1;
      mark_context = drop_context;
      mark_released = drop_keeps;
      mark_leg = drop_keeps ? !drop_legs[1] : drop_legs != 2'b11;
    end else begin
      mark_write = release_free || caught_up;
      mark_context = release_free ? release_context : caught_up_context;
      mark_released = release_free;
      mark_leg = release_free ? release_lagging : caught_up_dead;
    end
  end

  // Each context holds one of four marks: none, one leg dropped alone, or
  // released chunks for leg 0 or leg 1 to read again. While its mark
  // stands, the lagging leg's misses are second reads, and they are marked
  // copied for the other leg, which frees them as a dead leg would, so a
  // drop of the leading leg alone leaves the mark. A leg dropped alone makes
  // no further lookups for its context, so the dead leg is the one not
  // looking up. Every context ends with a drop of both legs, which clears
  // its mark before the context can be used again. Each mark loads on its
  // own gated clock, which also takes the reset.
  for (genvar c = 0; c < 256; c++) begin : g_mark
    logic mark_clk;

    sme_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (mark_write && mark_context == 8'(c))),
      .test_enable (test_enable),
      .gated_clk   (mark_clk)
    );

    always_ff @(posedge mark_clk) begin
      context_released[c] <= rst_n && mark_released;
      context_leg[c] <= rst_n && mark_leg;
    end
  end

  // entry table updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      stamp_counter <= '0;
      fetching <= '0;
      bad <= '0;
      copied <= '0;
      dead <= '0;
      attached <= '0;
    end else begin
      if (allocate) begin
        stamp_counter <= stamp_counter + 8'd1;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate && free_first_q[e]) begin
          used[e] <= 1'b1;
          fetching[e] <= 1'b1;
          bad[e] <= 1'b0;
          copied[e] <= refetch ? (lookup_leg ? 2'b01 : 2'b10) : 2'b00;
          dead[e] <= request_dead | drop_now;
          attached[e] <= {lookup_leg && request_attach, !lookup_leg && request_attach};
        end else if (free_now[e] || (release_free && release_entry == 5'(e))) begin
          used[e] <= 1'b0;
          attached[e] <= 2'b00;
        end else begin
          for (int leg = 0; leg < 2; leg++) begin
            if (commit_ok && match_q[e] && lookup_leg == leg[0] && request_attach) begin
              attached[e][leg] <= 1'b1;
            end else if (detach_valid_q[leg] && detach_entry_q[leg] == 5'(e)) begin
              attached[e][leg] <= 1'b0;
              copied[e][leg] <= copied[e][leg] | detach_copied_q[leg];
            end
            if (entry_dropped[e] && drop_legs[leg]) begin
              dead[e][leg] <= 1'b1;
            end
          end
          if (beat_pop && write_last && write_address[9:5] == 5'(e)) begin
            fetching[e] <= 1'b0;
          end
          if (skip && queue_entry[queue_head] == 5'(e)) begin
            fetching[e] <= 1'b0;
          end
          if (error_q && error_entry == 5'(e)) begin
            bad[e] <= 1'b1;
          end
        end
      end
    end
  end

  // fetch queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_second <= 1'b0;
    end else begin
      if (allocate) begin
        queue_tail <= !queue_tail;
      end
      if (issue) begin
        if (head_split && !queue_second) begin
          queue_second <= 1'b1;
        end else begin
          queue_second <= 1'b0;
          queue_head <= !queue_head;
        end
      end
      if (skip) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + 2'(allocate) - 2'(issue && !(head_split && !queue_second)) - 2'(skip);
    end
  end

  // Find the split at a 4 KiB address boundary as the read is queued.
  assign request_boundary = 8'd128 - {1'b0, request_address[11:5]};
  assign request_split = {2'b00, request_beats} > request_boundary;

  // Each fetch queue entry loads on its own gated clock.
  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic queue_clk;

    sme_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate && queue_tail == q[0]),
      .test_enable (test_enable),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue_entry[q] <= free_entry;
      queue_refetch[q] <= refetch;
      queue_address[q] <= request_address;
      queue_beats[q] <= request_beats;
      queue_split[q] <= request_split;
      queue_first_beats[q] <= 6'(request_boundary);
      queue_second_beats[q] <= request_beats - 6'(request_boundary);
    end
  end

  // bursts of the head read
  assign head_address = queue_address[queue_head];
  assign head_split = queue_split[queue_head];

  always_comb begin
    if (!head_split) begin
      burst_beats = queue_beats[queue_head];
      burst_first_word = '0;
      burst_entry_last = 1'b1;
    end else if (!queue_second) begin
      burst_beats = queue_first_beats[queue_head];
      burst_first_word = '0;
      burst_entry_last = 1'b0;
    end else begin
      burst_beats = queue_second_beats[queue_head];
      burst_first_word = 5'(queue_first_beats[queue_head]);
      burst_entry_last = 1'b1;
    end
  end

  // Drop a queued read that no live leg needs any more, unless its first
  // half is already issued. A read can wait in the queue for as long as the
  // memory holds its data.
  assign skip = rst_n && queue_count != '0 && !queue_second && dead[queue_entry[queue_head]] == 2'b11;

  // Hold new addresses while beats of reads issued before a core reset are
  // still returning, because their IDs and entries are gone. A new address
  // waits until the one offered is taken, so that axi_arready reaches no
  // count, and the address channel idles a cycle between addresses. The
  // beat limit leaves room for a whole chunk, which keeps the burst's
  // length off the issue. Eight bursts never pass 256 beats, so at that
  // limit the burst count alone decides.
  assign issue = rst_n && queue_count != '0 && !skip && !axi_arvalid
              && orphan == '0 && track_count < 4'd8
              && outstanding <= 9'(MAX_OUTSTANDING_BEATS - CHUNK_BEATS);

  assign axi_arid = '0;

  // Count a second read as its first burst is issued.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      double_fetch <= 1'b0;
    end else begin
      double_fetch <= issue && !queue_second && queue_refetch[queue_head];
    end
  end

  // An address already offered stays offered through a core reset alone,
  // because AXI does not allow it to be withdrawn. Its beats are counted.
  always_ff @(posedge clk) begin
    if (!rst_both_n) begin
      axi_arvalid <= 1'b0;
    end else if (issue) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  logic issue_clk;

  sme_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    axi_araddr <= burst_first_word == '0 ? head_address : {head_address[47:12] + 36'd1, 12'd0};
    axi_arlen <= 8'(burst_beats - 6'd1);
  end

  // burst tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_head <= '0;
      track_tail <= '0;
      track_count <= '0;
      beat_index <= '0;
    end else begin
      if (issue) begin
        track_tail <= track_tail + 3'd1;
      end
      if (track_done) begin
        track_head <= track_head + 3'd1;
        beat_index <= '0;
      end else if (beat_push) begin
        beat_index <= beat_index + 5'd1;
      end
      track_count <= track_count + 4'(issue) - 4'(track_done);
    end
  end

  // Each burst record loads on its own gated clock.
  for (genvar t = 0; t < 8; t++) begin : g_track
    logic track_clk;

    sme_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue && track_tail == 3'(t)),
      .test_enable (test_enable),
      .gated_clk   (track_clk)
    );

    always_ff @(posedge track_clk) begin
      track_entry[t] <= queue_entry[queue_head];
      track_word[t] <= burst_first_word;
      track_entry_last[t] <= burst_entry_last;
    end
  end

  // Register the read handshake and the beat's flags at the port, so the
  // input budget covers one gate. Every count below sees a beat a cycle
  // after it is taken. Only the power-on reset clears the taken flag,
  // because a beat taken as a core reset arrives must still leave the count
  // of beats due.
  always_ff @(posedge clk) begin
    if (!rst_both_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    read_last <= axi_rlast;
    read_response <= axi_rresp;
  end

  always_ff @(posedge clk) begin
    if (!rst_both_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + (issue ? 9'(burst_beats) : 9'd0) - 9'(read_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orphan <= outstanding;
    end else if (read_taken && orphan != '0) begin
      orphan <= orphan - 9'd1;
    end
  end

  // Offer to take a beat only while a slot stays free for it. The beat of
  // this cycle is known only in the next, so it counts as taken whenever
  // axi_rready is high, and the third slot keeps one beat a cycle. The
  // staging write, which comes late from the banks, only selects.
  assign beat_level = 3'(beat_count) + 3'(beat_push) + 3'(axi_rready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= beat_pop ? beat_level <= 3'd3 : beat_level <= 3'd2;
    end
  end

  assign beat_push = read_taken && orphan == '0;
  assign track_done = beat_push && read_last;
  assign beat_entry = track_entry[track_head];
  assign error_beat = beat_push && read_response != 2'b00;
  assign beat_pop = write_valid && write_ready;

  // A taken beat's data lands in the slot after the last committed one and
  // is committed there a cycle later. An orphan beat is never committed, so
  // the next beat overwrites it.
  assign beat_fill = beat_push ? {beat_tail[BEAT_SLOTS-2:0], beat_tail[BEAT_SLOTS-1]} : beat_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_head <= BEAT_SLOTS'(1);
      beat_tail <= BEAT_SLOTS'(1);
      beat_count <= '0;
    end else begin
      if (beat_push) begin
        beat_tail <= {beat_tail[BEAT_SLOTS-2:0], beat_tail[BEAT_SLOTS-1]};
      end
      if (beat_pop) begin
        beat_head <= {beat_head[BEAT_SLOTS-2:0], beat_head[BEAT_SLOTS-1]};
      end
      beat_count <= beat_count + 2'(beat_push) - 2'(beat_pop);
    end
  end

  always_ff @(posedge clk) begin
    error_entry <= beat_entry;
  end

  // Each beat slot loads its data and its tag on gated clocks of their own.
  // The data clock runs only while beats are due.
  for (genvar b = 0; b < BEAT_SLOTS; b++) begin : g_beat
    logic data_clk;
    logic tag_clk;

    sme_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (axi_rready && outstanding != '0 && beat_fill[b]),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    sme_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (beat_push && beat_tail[b]),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge data_clk) begin
      beat_data[b] <= axi_rdata;
    end

    always_ff @(posedge tag_clk) begin
      beat_address[b] <= {beat_entry, track_word[track_head] + beat_index};
      beat_last[b] <= read_last && track_entry_last[track_head];
    end
  end

  // The tag of each staging entry loads on its own gated clock.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    sme_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate && free_first_q[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_context[e] <= request_context;
      entry_chunk[e] <= request_chunk;
      owner[e] <= lookup_leg;
      stamp[e] <= stamp_counter;
    end
  end

  // head of the beat buffer
  assign write_valid = beat_count != '0;

  always_comb begin
    write_address = '0;
    write_data = '0;
    write_last = 1'b0;
    for (int b = 0; b < BEAT_SLOTS; b++) begin
      write_address |= beat_head[b] ? beat_address[b] : '0;
      write_data |= beat_head[b] ? beat_data[b] : '0;
      write_last |= beat_head[b] && beat_last[b];
    end
  end

  // Report a read error once for each context, until the context is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= 1'b0;
      read_error_valid <= 1'b0;
      error_reported <= 1'b0;
      error_context <= '0;
    end else begin
      error_q <= error_beat;
      read_error_valid <= 1'b0;
      if (error_q && !bad[error_entry] && !(error_reported && error_context == entry_context[error_entry])) begin
        read_error_valid <= 1'b1;
        read_error_context <= entry_context[error_entry];
        error_reported <= 1'b1;
        error_context <= entry_context[error_entry];
      end else if (drop_valid && drop_context == error_context && drop_legs == 2'b11) begin
        error_reported <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) beat_push |-> track_count != '0)
    else $error("read beat with no burst outstanding");
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(beat_push && beat_count == 2'd3))
    else $error("read beat buffer overflow");
`endif

endmodule
