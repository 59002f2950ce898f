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

  logic [WIDTH-1:0] memory [DEPTH];

  logic                wr_alive;
  logic                wr_operate;
  logic                wr_operate_next;
  logic                wr_peer_alive;
  logic                wr_peer_operate;
  logic [PTR_BITS-1:0] wr_binary;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_published;
  logic                wr_last;
  logic [PTR_BITS-1:0] wr_peer_gray;
  logic [PTR_BITS-1:0] wr_peer_binary;
  logic                wr_full;
  logic                wr_push;
  logic [DEPTH-1:0]    wr_select;

  logic                rd_alive;
  logic                rd_operate;
  logic                rd_operate_next;
  logic                rd_peer_alive;
  logic                rd_peer_operate;
  logic [PTR_BITS-1:0] rd_binary;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_peer_gray;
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

  // carry state across both ways
  sme_sync #(.WIDTH(PTR_BITS + 2)) u_sync_to_write (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     ({rd_alive, rd_operate, rd_gray}),
    .q     ({wr_peer_alive, wr_peer_operate, wr_peer_gray})
  );

  sme_sync #(.WIDTH(PTR_BITS + 2)) u_sync_to_read (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     ({wr_alive, wr_operate, wr_published}),
    .q     ({rd_peer_alive, rd_peer_operate, rd_peer_gray})
  );

  // A side raises alive only after it has seen its peer stop, so a reset on
  // either side clears both pointers before any word moves again.
  assign wr_operate_next = wr_alive && wr_peer_alive;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_alive <= 1'b0;
      wr_operate <= 1'b0;
    end else begin
      wr_alive <= wr_alive || !wr_peer_operate;
      wr_operate <= wr_operate_next;
    end
  end

  assign rd_operate_next = rd_alive && rd_peer_alive;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_alive <= 1'b0;
      rd_operate <= 1'b0;
    end else begin
      rd_alive <= rd_alive || !rd_peer_operate;
      rd_operate <= rd_operate_next;
    end
  end

  // write side
  assign wr_peer_binary = gray_to_binary(wr_peer_gray);
  assign wr_full = (wr_gray == {~wr_peer_gray[PTR_BITS-1:PTR_BITS-2], wr_peer_gray[PTR_BITS-3:0]});
  assign wr_ready = wr_operate && !wr_full;
  assign wr_push = wr_valid && wr_ready;

  // With LAST_BIT set, the read side sees words only once the word that
  // carries that flag is written, so a whole frame appears at once.
  localparam int LAST_INDEX = (LAST_BIT < 0) ? 0 : LAST_BIT;
  assign wr_last = (LAST_BIT < 0) ? 1'b1 : wr_data[LAST_INDEX];
  assign wr_active = wr_operate;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || !wr_operate_next) begin
      wr_binary <= '0;
      wr_gray <= '0;
      wr_published <= '0;
      wr_free <= '0;
      wr_select <= DEPTH'(1);
    end else begin
      if (wr_push) begin
        wr_select <= {wr_select[DEPTH-2:0], wr_select[DEPTH-1]};
        wr_binary <= wr_binary + 1'b1;
        wr_gray <= (wr_binary + 1'b1) ^ ((wr_binary + 1'b1) >> 1);
        if (wr_last) begin
          wr_published <= (wr_binary + 1'b1) ^ ((wr_binary + 1'b1) >> 1);
        end
      end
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
  assign rd_empty = (rd_gray == rd_peer_gray);
  assign rd_valid = rd_operate && !rd_empty;
  assign rd_pop = rd_valid && rd_ready;
  assign rd_active = rd_operate;
  assign rd_data = memory[rd_binary[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || !rd_operate_next) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray <= (rd_binary + 1'b1) ^ ((rd_binary + 1'b1) >> 1);
    end
  end

endmodule
