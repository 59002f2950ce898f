// Free and quarantine maps of the contexts
module sme_context_map
  import sme_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  // core and ring resets together
  input  logic       rst_both_n,

  // lowest free context, taken by the splitter
  output logic       pick_valid,
  output logic [7:0] pick_context,
  input  logic       take,

  // completion taken
  input  logic       free_valid,
  input  logic [7:0] free_context,
  input  logic       free_drain,
  input  logic       quarantine_valid,
  input  logic [7:0] quarantine_context,

  // firmware release
  input  logic       release_valid,
  output logic       release_ready,
  input  logic       release_all,
  input  logic [7:0] release_context,

  // receive path held nothing, for the drain
  input  logic [LANES-1:0] lane_empty,
  input  logic       intake_idle,
  input  logic       response_idle,

  output logic [8:0] free_count,
  output logic [8:0] quarantine_count
);

  localparam int GROUPS = CONTEXTS / 16;

  // A frame written whole into a lane's receive FIFO shows at the partition
  // port within a few cycles, so the drain looks at the lanes from 16 cycles
  // after its start. A longer wait would also cover frames still on their
  // way from the PHY pins, but a command waiting for a released context
  // would then be counted in register 0x06 only after the release's response
  // has left the ring.
  localparam int SETTLE_BITS = 4;

  logic [CONTEXTS-1:0] free_map;
  logic [CONTEXTS-1:0] quarantine_map;
  logic [CONTEXTS-1:0] take_mask;
  logic [CONTEXTS-1:0] free_mask;
  logic [CONTEXTS-1:0] quarantine_mask;
  logic [CONTEXTS-1:0] release_mask;
  logic [CONTEXTS-1:0] release_hits;

  logic                release_pending;
  logic                release_pending_all;
  logic [7:0]          release_pending_context;

  logic [3:0]             group_pick;
  logic [15:0]            group_bits;

  logic       count_take;
  logic       count_free;
  logic       count_quarantine;
  logic       count_release_one;
  logic       count_release_all;

  logic power_on;

  logic                   pick_ready;
  logic                   drain_start;
  logic [SETTLE_BITS-1:0] drain_settle;
  logic [LANES-1:0]       drain_lanes;
  logic                   drain_intake;
  logic                   drain_response;

  // Remember a power-on until the core reset ends, because the ring reset
  // may end first. Every context then starts free, and after a core reset
  // alone every one starts quarantined.
  always_ff @(posedge clk) begin
    if (!rst_both_n) begin
      power_on <= 1'b1;
    end else if (rst_n) begin
      power_on <= 1'b0;
    end
  end

  // decode the single-context operations
  always_comb begin
    take_mask = '0;
    free_mask = '0;
    quarantine_mask = '0;
    take_mask[pick_context] = take;
    free_mask[free_context] = free_valid;
    quarantine_mask[quarantine_context] = quarantine_valid;
  end

  // Register a release and apply it a cycle later, so the request path
  // from the crossing stays short.
  assign release_ready = !release_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= release_valid && release_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid && release_ready) begin
      release_pending_all <= release_all;
      release_pending_context <= release_context;
    end
  end

  always_comb begin
    release_mask = '0;
    release_mask[release_pending_context] = 1'b1;
    if (release_pending_all) begin
      release_mask = '1;
    end
  end

  assign release_hits = release_pending ? (release_mask & quarantine_map) : '0;

  // update the maps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= power_on ? '1 : '0;
      quarantine_map <= power_on ? '0 : '1;
    end else begin
      free_map <= (free_map & ~take_mask) | free_mask | release_hits;
      quarantine_map <= (quarantine_map & ~release_hits) | quarantine_mask;
    end
  end

  // Frames of a released context's old command can still wait in the
  // receive path, so nothing is allocated until every frame that was there
  // at the release has been taken or dropped. Each lane counts as drained
  // once it is seen empty after the settle time, and then the intake and the
  // merger must each finish the job they hold. A free whose command was cut
  // short by a RESPONSE drains the same way.
  assign drain_start = release_pending || free_drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_settle <= '0;
      drain_lanes <= '0;
      drain_intake <= 1'b0;
      drain_response <= 1'b0;
    end else if (drain_start) begin
      drain_settle <= '1;
      drain_lanes <= '1;
      drain_intake <= 1'b1;
      drain_response <= 1'b1;
    end else begin
      if (drain_settle != '0) begin
        drain_settle <= drain_settle - 1'b1;
      end else begin
        drain_lanes <= drain_lanes & ~lane_empty;
      end
      if (drain_lanes == '0 && intake_idle) begin
        drain_intake <= 1'b0;
      end
      if (drain_lanes == '0 && response_idle) begin
        drain_response <= 1'b0;
      end
    end
  end

  // The drain holds the pick from the cycle the release reaches the maps,
  // because a command handed over before then binds the pick of the maps
  // without the release.
  assign pick_valid = pick_ready && !drain_start && !drain_intake && !drain_response;

  // choose the lowest group of 16 with a free context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_pick <= '0;
    end else begin
      for (int group = GROUPS - 1; group >= 0; group--) begin
        if (|free_map[group*16 +: 16]) begin
          group_pick <= 4'(group);
        end
      end
    end
  end

  // Pick the lowest free context of that group from the map as it stands,
  // so a taken context is gone from the next pick. A group that has just
  // emptied gives no pick until the group choice catches up.
  assign group_bits = free_map[group_pick*16 +: 16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_ready <= 1'b0;
      pick_context <= '0;
    end else begin
      pick_ready <= (|group_bits) && !take;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (group_bits[bit_index]) begin
          pick_context <= {group_pick, 4'(bit_index)};
        end
      end
    end
  end

  // Count one cycle behind the maps, so the release hit test does not feed
  // the adders in the same cycle. A count then always equals its map of two
  // cycles before, so a release of all moves exactly quarantine_count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_take <= 1'b0;
      count_free <= 1'b0;
      count_quarantine <= 1'b0;
      count_release_one <= 1'b0;
      count_release_all <= 1'b0;
    end else begin
      count_take <= take;
      count_free <= free_valid;
      count_quarantine <= quarantine_valid;
      count_release_one <= release_pending && !release_pending_all && (|release_hits);
      count_release_all <= release_pending && release_pending_all;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= power_on ? 9'(CONTEXTS) : '0;
      quarantine_count <= power_on ? '0 : 9'(CONTEXTS);
    end else if (count_release_all) begin
      free_count <= free_count + quarantine_count + 9'(count_free) - 9'(count_take);
      quarantine_count <= 9'(count_quarantine);
    end else begin
      free_count <= free_count + 9'(count_free) + 9'(count_release_one) - 9'(count_take);
      quarantine_count <= quarantine_count + 9'(count_quarantine) - 9'(count_release_one);
    end
  end

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // misuse of the maps
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!take || (pick_ready && free_map[pick_context]));
      assert (!free_valid || (!free_map[free_context] && !quarantine_map[free_context]));
      assert (!quarantine_valid || (!free_map[quarantine_context] && !quarantine_map[quarantine_context]));
      assert (!(free_valid && quarantine_valid && free_context == quarantine_context));
    end
  end
`endif

endmodule
