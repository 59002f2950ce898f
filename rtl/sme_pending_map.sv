// Pending event map with a round-robin pick
module sme_pending_map #(
  parameter int SIZE = 512,
  parameter int SETS = 2,
  localparam int INDEX_BITS = $clog2(SIZE)
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [SETS-1:0]                  set_valid,
  input  logic [SETS-1:0][INDEX_BITS-1:0]  set_index,

  output logic                             pick_valid,
  output logic [INDEX_BITS-1:0]            pick_index,
  input  logic                             take,
  input  logic                             rescan,
  // the set is of a new entry, offered next
  input  logic                             fresh,

  // start the turn again at an entry
  input  logic                             restart,
  input  logic [INDEX_BITS-1:0]            restart_index,

  input  logic                             clear_valid,
  input  logic [INDEX_BITS-1:0]            clear_index
);

  localparam int GROUPS = SIZE / 16;
  localparam int GROUP_BITS = INDEX_BITS - 4;

  logic [SIZE-1:0]        pending;
  logic [SIZE-1:0]        set_mask;
  logic [SIZE-1:0]        remove_mask;
  logic [GROUP_BITS-1:0]  group_pick;
  logic                   group_after;
  logic [INDEX_BITS-1:0]  last_index;
  logic [GROUPS-1:0]      group_pending;
  logic [GROUPS-1:0]      group_later;
  logic                   last_group_done;
  logic [15:0]            bits_after;
  logic [15:0]            group_bits;
  logic                   pick_found;
  logic                   clear_kept;
  logic                   remove_pending;
  logic [INDEX_BITS-1:0]  remove_index;
  logic                   restart_q;

  // decode the updates
  always_comb begin
    set_mask = '0;
    remove_mask = '0;
    for (int port = 0; port < SETS; port++) begin
      if (set_valid[port]) begin
        set_mask[set_index[port]] = 1'b1;
      end
    end
    remove_mask[remove_index] = remove_pending;
  end

  // A set wins over a clear of the same entry in the same cycle, because a
  // lost entry is never served, while a kept one costs only a pick that its
  // taker discards.
  always_comb begin
    clear_kept = clear_valid;
    for (int port = 0; port < SETS; port++) begin
      if (set_valid[port] && set_index[port] == clear_index) begin
        clear_kept = 1'b0;
      end
    end
  end

  // Remove a taken or cleared entry a cycle later, which keeps the logic of
  // the taker and the clearer off the wide decode. No pick is offered in
  // the cycle of a clear, so a take never meets one and both share the
  // decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remove_pending <= 1'b0;
    end else begin
      remove_pending <= take || clear_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      remove_index <= pick_index;
    end else if (clear_valid) begin
      remove_index <= clear_index;
    end
  end

  // A set of an entry that still waits merges with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~remove_mask) | set_mask;
    end
  end

  // Serve the entries in turn from the last one taken, so that every
  // pending entry is picked within one pass of the map, however often the
  // lower entries are set again. A restart offers the entries after its
  // own next, and a fresh set offers its entry next. An offer asked for
  // while another waits follows it. Once the offers are taken, the turn goes
  // on from where it stood, or after a restart from the last entry taken,
  // which its taker sends back. No pick is offered until the choice has
  // caught up.
  logic                   from_last;
  logic                   detour;
  logic                   resume_from;
  logic [INDEX_BITS-1:0]  resume_index;
  logic                   queued;
  logic                   queued_from;
  logic [INDEX_BITS-1:0]  queued_index;
  logic                   offer;
  logic                   offer_now;
  logic [INDEX_BITS-1:0]  offer_index;

  assign offer = restart || fresh;
  assign offer_index = restart ? restart_index : set_index[0];
  assign offer_now = offer && (!detour || take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_index <= '1;
      from_last <= 1'b0;
      restart_q <= 1'b0;
      detour <= 1'b0;
      queued <= 1'b0;
    end else begin
      restart_q <= offer;
      if (offer_now) begin
        last_index <= offer_index;
        from_last <= !restart;
        detour <= 1'b1;
      end else if (take && detour && queued) begin
        last_index <= queued_index;
        from_last <= queued_from;
      end else if (take) begin
        last_index <= detour ? resume_index : pick_index;
        from_last <= detour && resume_from;
        detour <= 1'b0;
      end
      if ((offer && !offer_now) || (restart && fresh)) begin
        queued <= 1'b1;
      end else if (take && detour && !offer) begin
        queued <= 1'b0;
      end
    end
  end

  // A restart with a fresh set in the same cycle queues the fresh entry.
  always_ff @(posedge clk) begin
    if (offer && !offer_now) begin
      queued_index <= offer_index;
      queued_from <= !restart;
    end else if (restart && fresh) begin
      queued_index <= set_index[0];
      queued_from <= 1'b1;
    end
    if (offer_now && !detour) begin
      resume_index <= take ? pick_index : last_index;
      resume_from <= restart || (!take && from_last);
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_pending[group] = |pending[group*16 +: 16];
      group_later[group] = group_pending[group]
                        && (GROUP_BITS'(group) > last_index[INDEX_BITS-1:4]
                            || (GROUP_BITS'(group) == last_index[INDEX_BITS-1:4] && !last_group_done));
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      bits_after[bit_index] = 4'(bit_index) > last_index[3:0] || (from_last && 4'(bit_index) == last_index[3:0]);
    end
  end

  // Choose the first group from the last one's group on, else the lowest.
  // The last one's group is tried first, masked to the entries after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_pick <= '0;
      group_after <= 1'b0;
    end else begin
      group_after <= 1'b0;
      for (int group = GROUPS - 1; group >= 0; group--) begin
        if (group_pending[group]) begin
          group_pick <= GROUP_BITS'(group);
        end
      end
      for (int group = GROUPS - 1; group >= 0; group--) begin
        if (group_later[group]) begin
          group_pick <= GROUP_BITS'(group);
          group_after <= GROUP_BITS'(group) == last_index[INDEX_BITS-1:4];
        end
      end
    end
  end

  // A last one's group with no entry after it is passed over until the
  // next take, or a rescan after an entry was set again. The group choice
  // lags a move of the last one by a cycle, so only a choice of the last
  // one's own group marks it. A mark from the group before the move would
  // pass over the entries after the new last one, an offered one included.
  always_ff @(posedge clk) begin
    if (!rst_n || take || rescan || offer) begin
      last_group_done <= 1'b0;
    end else if (group_after && group_pick == last_index[INDEX_BITS-1:4] && group_bits == '0) begin
      last_group_done <= 1'b1;
    end
  end

  // Pick the first entry of that group from the map as it stands. A taken
  // or cleared entry still shows in the map for two cycles, so the pick is
  // withheld for those cycles. A group that has just emptied gives no pick
  // until the group choice catches up.
  assign group_bits = pending[group_pick*16 +: 16] & (group_after ? bits_after : '1);
  assign pick_valid = pick_found && !clear_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_found <= 1'b0;
      pick_index <= '0;
    end else begin
      pick_found <= (|group_bits) && !take && !clear_valid && !remove_pending && !offer && !restart_q;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (group_bits[bit_index]) begin
          pick_index <= {group_pick, 4'(bit_index)};
        end
      end
    end
  end

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // a take follows a pick
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!take || pick_valid);
    end
  end
`endif

endmodule
