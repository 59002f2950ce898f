// Frame slots of one leg
module sme_slot_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // A lane takes a new job only with both of its slots free, so the lane's
  // context is the context of every slot in use.
  input  logic [3:0][7:0]  lane_context,

  // frame cut by the progress pipeline
  input  logic             fill_valid,
  input  logic [2:0]       fill_slot,
  input  logic [23:0]      fill_offset,
  input  logic [10:0]      fill_length,
  input  logic             fill_burst_last,
  input  logic             fill_chunk_end,
  output logic [7:0]       slot_free,
  output logic             copy_pending,

  // staging entry lookup
  output logic [7:0]       slot_waiting,
  output logic             lookup_valid,
  output logic [2:0]       lookup_slot,
  output logic [7:0]       lookup_context,
  output logic [13:0]      lookup_chunk,
  input  logic             lookup_done,
  input  logic             lookup_blocked,
  input  logic [4:0]       lookup_entry,
  input  logic [31:0]      entry_ready,

  // entry released by a slot
  output logic             detach_valid,
  output logic [4:0]       detach_entry,
  output logic             detach_copied,

  // staging read grant
  output logic [7:0]       slot_request,
  output logic [7:0][9:0]  slot_address,
  output logic [7:0]       slot_last,
  output logic [7:0]       slot_epoch,
  input  logic [7:0]       grant,

  // lane frame buffer written
  input  logic [3:0]       copy_done,
  input  logic [3:0]       copy_done_half,
  input  logic [3:0]       copy_done_epoch,

  // frame sent by a feeder
  output logic [7:0]       slot_filled,
  output logic [7:0][23:0] slot_offset,
  output logic [7:0][10:0] slot_length,
  output logic [7:0]       slot_burst_last,
  input  logic [3:0]       send_start,
  input  logic [3:0]       send_start_half,
  input  logic [3:0]       send_end,
  input  logic [3:0]       send_end_half,

  input  logic             drop_valid,
  input  logic [7:0]       drop_context
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_LOOKUP,
    SLOT_COPY,
    SLOT_DRAIN,
    SLOT_FILLED,
    SLOT_SEND
  } slot_state_t;

  slot_state_t [7:0] state;
  logic [7:0][4:0]   entry;
  logic [7:0][4:0]   word_next;
  logic [7:0][4:0]   word_last;
  logic [7:0]        chunk_end;
  logic [7:0]        detach_pending;
  logic [7:0]        dropped;
  logic              lookup_active;
  logic [2:0]        scan_slot;
  logic [7:0]        lookup_wanted;
  logic [7:0]        sibling_older;
  logic [2:0]        detach_slot;
  logic              detach_any;
  logic [4:0]        fill_end_word;
  logic [7:0]        entry_ready_q;

  // frame fields for the feeders
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_free[slot] = state[slot] == SLOT_FREE;
      slot_filled[slot] = state[slot] == SLOT_FILLED;
      slot_request[slot] = state[slot] == SLOT_COPY && entry_ready_q[slot];
      slot_address[slot] = {entry[slot], word_next[slot]};
      slot_last[slot] = word_next[slot] == word_last[slot];
      dropped[slot] = drop_valid && lane_context[slot/2] == drop_context;
      slot_waiting[slot] = state[slot] == SLOT_LOOKUP;
      lookup_wanted[slot] = state[slot] == SLOT_LOOKUP && !(state[slot ^ 1] == SLOT_LOOKUP && sibling_older[slot]);
    end
  end

  // Register each slot's staging entry state, since the entry table is far
  // away. Only a slot already copying takes it, so the entry of a new
  // lookup is never judged by the entry that the slot held before.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      entry_ready_q[slot] <= state[slot] == SLOT_COPY && entry_ready[entry[slot]];
    end
  end

  // a slot waiting for its data
  always_comb begin
    copy_pending = 1'b0;
    for (int slot = 0; slot < 8; slot++) begin
      copy_pending = copy_pending | state[slot] == SLOT_COPY | state[slot] == SLOT_DRAIN;
    end
  end

  // pick the first detach
  always_comb begin
    detach_any = 1'b0;
    detach_slot = '0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (detach_pending[slot]) begin
        detach_any = 1'b1;
        detach_slot = 3'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detach_valid <= 1'b0;
    end else begin
      detach_valid <= detach_any;
    end
  end

  always_ff @(posedge clk) begin
    detach_entry <= entry[detach_slot];
    detach_copied <= chunk_end[detach_slot];
  end

  // staging word of the last byte
  assign fill_end_word = 5'((11'(fill_offset[9:0]) + fill_length - 11'd1) >> 5);

  // slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {8{SLOT_FREE}};
      detach_pending <= '0;
      slot_epoch <= '0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        // A dropped frame can still have reads in the gearbox, so each fill
        // of a slot flips its epoch and the copy done of an older fill is
        // ignored.
        if (state[slot] == SLOT_FREE && fill_valid && fill_slot == 3'(slot)) begin
          slot_epoch[slot] <= !slot_epoch[slot];
        end

        case (state[slot])
          SLOT_FREE: begin
            if (fill_valid && fill_slot == 3'(slot)) begin
              state[slot] <= SLOT_LOOKUP;
            end
          end
          SLOT_LOOKUP: begin
            if (dropped[slot]) begin
              state[slot] <= SLOT_FREE;
            end else if (lookup_done && lookup_active && lookup_slot == 3'(slot)) begin
              state[slot] <= SLOT_COPY;
            end
          end
          SLOT_COPY: begin
            if (dropped[slot]) begin
              state[slot] <= SLOT_FREE;
            end else if (grant[slot] && slot_last[slot]) begin
              state[slot] <= SLOT_DRAIN;
            end
          end
          SLOT_DRAIN: begin
            if (dropped[slot]) begin
              state[slot] <= SLOT_FREE;
            end else if (copy_done[slot/2] && copy_done_half[slot/2] == slot[0] && copy_done_epoch[slot/2] == slot_epoch[slot]) begin
              state[slot] <= SLOT_FILLED;
            end
          end
          SLOT_FILLED: begin
            if (dropped[slot]) begin
              state[slot] <= SLOT_FREE;
            end else if (send_start[slot/2] && send_start_half[slot/2] == slot[0]) begin
              state[slot] <= SLOT_SEND;
            end
          end
          SLOT_SEND: begin
            if (send_end[slot/2] && send_end_half[slot/2] == slot[0]) begin
              state[slot] <= SLOT_FREE;
            end
          end
          default: begin
            state[slot] <= SLOT_FREE;
          end
        endcase

        // Hold the entry until the lane buffer has the data, then tell fetch.
        if (dropped[slot]) begin
          detach_pending[slot] <= 1'b0;
        end else if (state[slot] == SLOT_DRAIN && copy_done[slot/2] && copy_done_half[slot/2] == slot[0]
                     && copy_done_epoch[slot/2] == slot_epoch[slot]) begin
          detach_pending[slot] <= 1'b1;
        end else if (detach_any && detach_slot == 3'(slot)) begin
          detach_pending[slot] <= 1'b0;
        end
      end
    end
  end

  // Each slot's frame fields load on its own gated clock.
  for (genvar slot = 0; slot < 8; slot++) begin : g_fields
    logic fields_clk;

    sme_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (state[slot] == SLOT_FREE && fill_valid && fill_slot == 3'(slot)),
      .test_enable (test_enable),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      slot_offset[slot] <= fill_offset;
      slot_length[slot] <= fill_length;
      slot_burst_last[slot] <= fill_burst_last;
      chunk_end[slot] <= fill_chunk_end;
      word_last[slot] <= fill_end_word;
    end
  end

  // word pointers and entries
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (state[slot] == SLOT_FREE && fill_valid && fill_slot == 3'(slot)) begin
        word_next[slot] <= fill_offset[9:5];
      end else if (state[slot] == SLOT_COPY && grant[slot]) begin
        word_next[slot] <= word_next[slot] + 5'd1;
      end
      if (state[slot] == SLOT_LOOKUP && lookup_done && lookup_active && lookup_slot == 3'(slot)) begin
        entry[slot] <= lookup_entry;
      end

      // order of the two frames of a lane
      if (state[slot] == SLOT_FREE && fill_valid && fill_slot == 3'(slot)) begin
        sibling_older[slot] <= state[slot ^ 1] != SLOT_FREE;
      end else if (fill_valid && fill_slot == 3'(slot ^ 1)) begin
        sibling_older[slot] <= 1'b0;
      end
    end
  end

  // One lookup at a time, the older frame of a lane first so that each
  // lane fetches in offset order. A blocked lookup moves on to the next
  // slot so that a slot waiting on the cap does not hold up one that would
  // hit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_active <= 1'b0;
      scan_slot <= '0;
      lookup_slot <= '0;
    end else begin
      if (lookup_active) begin
        if (lookup_done || lookup_blocked || dropped[lookup_slot]) begin
          lookup_active <= 1'b0;
          scan_slot <= lookup_slot + 3'd1;
        end
      end else if (lookup_wanted[scan_slot] && !dropped[scan_slot]) begin
        lookup_active <= 1'b1;
        lookup_slot <= scan_slot;
      end else begin
        scan_slot <= scan_slot + 3'd1;
      end
    end
  end

  assign lookup_valid = lookup_active && state[lookup_slot] == SLOT_LOOKUP && !dropped[lookup_slot];
  assign lookup_context = lane_context[lookup_slot[2:1]];
  assign lookup_chunk = slot_offset[lookup_slot][23:10];

endmodule
