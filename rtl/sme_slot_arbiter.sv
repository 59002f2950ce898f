// Staging read grant over the frame slots
module sme_slot_arbiter #(
  parameter int SLOTS = 16,
  parameter int GEARBOX_DEPTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [SLOTS-1:0]      slot_request,
  input  logic [SLOTS-1:0][9:0] slot_address,
  input  logic [SLOTS-1:0]      slot_last,
  input  logic [SLOTS-1:0]      slot_epoch,

  input  logic [SLOTS/2-1:0]    gearbox_pop,

  output logic [SLOTS-1:0]      grant_q,
  output logic                  read_valid,
  output logic [9:0]            read_address,
  output logic [3:0]            read_slot,
  output logic                  read_last,
  output logic                  read_epoch
);

  localparam int LANE_COUNT = SLOTS / 2;

  logic [LANE_COUNT-1:0]      lane_granted;
  logic [LANE_COUNT-1:0]      lane_hold;
  logic [LANE_COUNT-1:0][2:0] lane_occupancy;
  logic [LANE_COUNT-1:0]      lane_open;
  logic [SLOTS-1:0]           request_q;
  logic [SLOTS-1:0][9:0]      address_q;
  logic [SLOTS-1:0]           last_q;
  logic [SLOTS-1:0]           epoch_q;
  logic [SLOTS-1:0]           priority_mask_q;
  logic [SLOTS-1:0]           upper_request;
  logic [SLOTS-1:0]           upper_grant;
  logic [SLOTS-1:0]           lower_grant;
  logic [SLOTS-1:0]           grant;
  logic                       upper_any;
  logic                       lower_any;
  logic                       granted_below;
  logic [SLOTS-1:0]           next_mask;
  logic [9:0]                 address_mux;
  logic [3:0]                 slot_mux;
  logic                       last_mux;
  logic                       epoch_mux;

  // lane credit
  always_comb begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_granted[lane] = grant_q[2*lane] | grant_q[2*lane+1];
      lane_open[lane] = !lane_granted[lane] && !lane_hold[lane] && (lane_occupancy[lane] < 3'(GEARBOX_DEPTH));
    end
  end

  // Occupancy counts a grant from the cycle after it until its gearbox entry
  // is written out, so grants still in the read pipeline are included.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_hold <= '0;
      lane_occupancy <= '0;
    end else begin
      lane_hold <= lane_granted;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        lane_occupancy[lane] <= lane_occupancy[lane] + 3'(lane_granted[lane]) - 3'(gearbox_pop[lane]);
      end
    end
  end

  // Register requests, less those of a lane granted in this cycle, whose
  // requests are stale by the next one. Masking them here rather than after
  // the register keeps grant_q out of the grant and its address mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        request_q[slot] <= slot_request[slot] && lane_open[slot/2] && !(grant[slot] || grant[slot ^ 1]);
      end
    end
  end

  // Register each slot's address beside the arbiter in the same cycle as its
  // request. A granted slot's address moves on one cycle after the grant,
  // and the credit masks its lane for longer than that, so the registered
  // address is always current when the slot is granted.
  always_ff @(posedge clk) begin
    address_q <= slot_address;
    last_q <= slot_last;
    epoch_q <= slot_epoch;
  end

  // round robin from the slot after the last grant
  always_comb begin
    upper_request = request_q & priority_mask_q;
    upper_any = 1'b0;
    lower_any = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      upper_grant[slot] = upper_request[slot] && !upper_any;
      lower_grant[slot] = request_q[slot] && !lower_any;
      upper_any = upper_any | upper_request[slot];
      lower_any = lower_any | request_q[slot];
    end
    grant = upper_any ? upper_grant : lower_grant;
  end

  // AND-OR address mux
  always_comb begin
    address_mux = '0;
    slot_mux = '0;
    last_mux = 1'b0;
    epoch_mux = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      address_mux = address_mux | ({10{grant[slot]}} & address_q[slot]);
      slot_mux = slot_mux | ({4{grant[slot]}} & 4'(slot));
      last_mux = last_mux | (grant[slot] & last_q[slot]);
      epoch_mux = epoch_mux | (grant[slot] & epoch_q[slot]);
    end
  end

  // slots above the grant come first next time
  always_comb begin
    granted_below = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      next_mask[slot] = granted_below;
      granted_below = granted_below | grant[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask_q <= '0;
      grant_q <= '0;
      read_valid <= 1'b0;
    end else begin
      if (|request_q) begin
        priority_mask_q <= next_mask;
      end
      grant_q <= grant;
      read_valid <= |request_q;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= address_mux;
    read_slot <= slot_mux;
    read_last <= last_mux;
    read_epoch <= epoch_mux;
  end

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // a slot that still requests is granted at its current address
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_address_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                     grant[slot] && slot_request[slot] |-> address_q[slot] == slot_address[slot])
      else $error("slot %0d granted at a stale address", slot);
  end

  // at most one grant for each lane in any four cycles
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_check
    logic [2:0] recent_grants;
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        recent_grants <= '0;
      end else begin
        recent_grants <= {recent_grants[1:0], lane_granted[lane]};
      end
    end
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) lane_granted[lane] |-> !(|recent_grants))
      else $error("lane %0d granted twice within four cycles", lane);
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) lane_occupancy[lane] <= 3'(GEARBOX_DEPTH))
      else $error("lane %0d credit over the gearbox depth", lane);
  end
`endif

endmodule
