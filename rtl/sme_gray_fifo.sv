// Dual-clock FIFO with Gray pointers
module sme_gray_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16,
  parameter int LAST_BIT = -1,
  localparam int ADDR_BITS = $clog2(DEPTH),
  localparam int PTR_BITS = ADDR_BITS + 1
) (
  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 wr_valid,
  output logic                 wr_ready,
  input  logic [WIDTH-1:0]     wr_data,
  output logic [PTR_BITS-1:0]  wr_free,
  output logic                 wr_active,

  input  logic                 rd_clk,
  input  logic                 rd_rst_n,
  output logic                 rd_valid,
  input  logic                 rd_ready,
  output logic [WIDTH-1:0]     rd_data,
  output logic                 rd_active
);

  localparam bit FRAMES = LAST_BIT >= 0;
  localparam int LAST_INDEX = FRAMES ? LAST_BIT : 0;

  logic [DEPTH-1:0][WIDTH-1:0] memory;

  logic                wr_alive;
  logic                wr_operate;
  logic                wr_operate_next;
  logic                wr_cleared;
  logic                wr_clear;
  logic                wr_peer_alive;
  logic                wr_peer_operate;
  logic [PTR_BITS-1:0] wr_binary;
  logic [PTR_BITS-1:0] wr_binary_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_frames;
  logic [PTR_BITS-1:0] wr_count_next;
  logic [PTR_BITS-1:0] wr_published;
  logic [PTR_BITS-1:0] wr_published_next;
  logic [PTR_BITS-1:0] wr_published_change;
  logic                wr_last;
  logic [PTR_BITS-1:0] wr_peer_gray;
  logic [PTR_BITS-1:0] wr_peer_binary;
  logic                wr_full;
  logic                wr_push;
  logic [DEPTH-1:0]    wr_select;

  logic                rd_alive;
  logic                rd_operate;
  logic                rd_operate_next;
  logic                rd_cleared;
  logic                rd_clear;
  logic                rd_peer_alive;
  logic                rd_peer_operate;
  logic [PTR_BITS-1:0] rd_binary;
  logic [PTR_BITS-1:0] rd_binary_next;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_next;
  logic [PTR_BITS-1:0] rd_gray_change;
  logic [PTR_BITS-1:0] rd_frames;
  logic [PTR_BITS-1:0] rd_seen;
  logic [PTR_BITS-1:0] rd_peer_gray;
  logic                rd_last;
  logic                rd_empty;
  logic                rd_pop;

  function automatic logic [PTR_BITS-1:0] gray_to_binary(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [PTR_BITS-1:0] binary_to_gray(input logic [PTR_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // carry state across both ways
  sme_sync #(.WIDTH(PTR_BITS + 1)) u_sync_to_write (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     ({rd_alive, rd_gray}),
    .q     ({wr_peer_alive, wr_peer_gray})
  );

  sme_sync #(.WIDTH(PTR_BITS + 1)) u_sync_to_read (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     ({wr_alive, wr_published}),
    .q     ({rd_peer_alive, rd_peer_gray})
  );

  // Synchronize the operate bits without a reset, so that a side in reset
  // still sees whether its peer is running and keeps its pointers meanwhile.
  sme_sync u_operate_to_write (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_operate),
    .q     (wr_peer_operate)
  );

  sme_sync u_operate_to_read (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_operate),
    .q     (rd_peer_operate)
  );

  // reset handshake
  // Freeze the pointers on a reset or stop, clear them once the peer is seen
  // stopped and raise alive a cycle later, so the peer never samples a
  // pointer that jumps. Pointers move only while the peer is seen operating,
  // so a low operate seen later is a real stop.
  assign wr_operate_next = wr_rst_n && wr_alive && wr_peer_alive;
  assign wr_clear = !wr_alive && !wr_peer_operate;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_alive <= 1'b0;
    end else if (wr_alive) begin
      wr_alive <= !(wr_operate && !wr_peer_alive);
    end else begin
      wr_alive <= wr_cleared && !wr_peer_operate;
    end
    wr_operate <= wr_operate_next;
    wr_cleared <= wr_clear;
  end

  assign rd_operate_next = rd_rst_n && rd_alive && rd_peer_alive;
  assign rd_clear = !rd_alive && !rd_peer_operate;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_alive <= 1'b0;
    end else if (rd_alive) begin
      rd_alive <= !(rd_operate && !rd_peer_alive);
    end else begin
      rd_alive <= rd_cleared && !rd_peer_operate;
    end
    rd_operate <= rd_operate_next;
    rd_cleared <= rd_clear;
  end

  // write side
  assign wr_peer_binary = gray_to_binary(wr_peer_gray);
  assign wr_full = (wr_gray == {~wr_peer_gray[PTR_BITS-1:PTR_BITS-2], wr_peer_gray[PTR_BITS-3:0]});
  assign wr_active = wr_operate && wr_peer_operate;
  assign wr_ready = wr_active && !wr_full;
  assign wr_push = wr_valid && wr_ready;
  assign wr_binary_next = wr_binary + 1'b1;

  // Count whole frames in the published pointer when LAST_BIT is set, so
  // that the read side sees a frame only once its last word is written and
  // the pointer still steps one Gray code at a time.
  assign wr_last = FRAMES ? wr_data[LAST_INDEX] : 1'b1;
  assign wr_count_next = FRAMES ? wr_frames + 1'b1 : wr_binary_next;

  always_comb begin
    wr_published_next = wr_published;
    if (wr_clear) begin
      wr_published_next = '0;
    end else if (wr_push && wr_last) begin
      wr_published_next = binary_to_gray(wr_count_next);
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_published <= wr_published_next;
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
      wr_frames <= '0;
      wr_select <= DEPTH'(1);
    end else if (wr_push) begin
      wr_select <= {wr_select[DEPTH-2:0], wr_select[DEPTH-1]};
      wr_binary <= wr_binary_next;
      wr_gray <= binary_to_gray(wr_binary_next);
      if (FRAMES && wr_last) begin
        wr_frames <= wr_count_next;
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_operate_next) begin
      wr_free <= '0;
    end else begin
      wr_free <= PTR_BITS'(DEPTH) - (wr_binary + PTR_BITS'(wr_push) - wr_peer_binary);
    end
  end

  // write through a one-hot select
  always_ff @(posedge wr_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (wr_push && wr_select[i]) begin
        memory[i] <= wr_data;
      end
    end
  end

  // read side
  assign rd_data = memory[rd_binary[ADDR_BITS-1:0]];

  assign rd_seen = FRAMES ? binary_to_gray(rd_frames) : rd_gray;
  assign rd_empty = (rd_seen == rd_peer_gray);
  assign rd_active = rd_operate && rd_peer_operate;
  assign rd_valid = rd_active && !rd_empty;
  assign rd_pop = rd_valid && rd_ready;
  assign rd_last = FRAMES ? rd_data[LAST_INDEX] : 1'b1;
  assign rd_binary_next = rd_binary + 1'b1;

  always_comb begin
    rd_gray_next = rd_gray;
    if (rd_clear) begin
      rd_gray_next = '0;
    end else if (rd_pop) begin
      rd_gray_next = binary_to_gray(rd_binary_next);
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_gray <= rd_gray_next;
    if (rd_clear) begin
      rd_binary <= '0;
      rd_frames <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      if (FRAMES && rd_last) begin
        rd_frames <= rd_frames + 1'b1;
      end
    end
  end

  // Gray pointer rule
  // A pointer may change in more than one bit only while its side is down
  // and sees the peer stopped, because the peer cannot start before it sees
  // alive again.
  assign wr_published_change = wr_published_next ^ wr_published;
  assign rd_gray_change = rd_gray_next ^ rd_gray;

`ifndef SYNTHESIS
  // checks wait for each side's first reset
  logic wr_checks_on = 1'b0;
  logic rd_checks_on = 1'b0;
  always_ff @(posedge wr_clk) if (!wr_rst_n) wr_checks_on <= 1'b1;
  always_ff @(posedge rd_clk) if (!rd_rst_n) rd_checks_on <= 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_checks_on && (wr_alive || wr_peer_operate)) begin
      assert ((wr_published_change & (wr_published_change - 1'b1)) == '0);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_checks_on && (rd_alive || rd_peer_operate)) begin
      assert ((rd_gray_change & (rd_gray_change - 1'b1)) == '0);
    end
  end
`endif

endmodule
