// Progress table read-modify-write pipeline
module sme_progress (
  input  logic        clk,
  input  logic        rst_n,

  // One operation on an even cycle. A store writes an accepted XFER_RDY
  // in place of the read, a start reads it back for a new burst, and any
  // other operation cuts the burst's next frame.
  output logic        op_ready,
  input  logic        op_valid,
  input  logic        op_store,
  input  logic        op_start,
  input  logic [7:0]  op_context,
  input  logic [1:0]  op_lane,
  input  logic [23:0] op_offset,
  input  logic [23:0] op_length,
  input  logic [15:0] op_tag,

  // burst read back for its lane
  output logic        start_valid,
  output logic [15:0] start_tag,
  output logic [13:0] start_last_chunk,

  // frame cut from a burst, or the first offset of a burst
  output logic        cut_valid,
  output logic [1:0]  cut_lane,
  output logic [7:0]  cut_context,
  output logic [23:0] cut_offset,
  output logic [10:0] cut_length,
  output logic [23:0] cut_end,
  output logic        cut_last
);

  logic        even_cycle;

  logic        s1_valid;
  logic        s1_store;
  logic        s1_start;
  logic [7:0]  s1_context;
  logic [1:0]  s1_lane;
  logic [23:0] s1_offset;
  logic [23:0] s1_length;
  logic [15:0] s1_tag;

  logic        s2_valid;
  logic        s2_start;
  logic [7:0]  s2_context;
  logic [1:0]  s2_lane;

  logic        s3_valid;
  logic        s3_start;
  logic [7:0]  s3_context;
  logic [1:0]  s3_lane;
  logic [15:0] s3_tag;
  logic [47:0] s3_entry;

  logic        s4_valid;
  logic        s4_start;
  logic [7:0]  s4_context;
  logic [1:0]  s4_lane;
  logic [23:0] s4_offset;
  logic [23:0] s4_remaining;
  logic [15:0] s4_tag;
  logic        s4_fits;
  logic [10:0] s4_room;
  logic [23:0] s4_offset_all;
  logic [23:0] s4_offset_chunk;
  logic [23:0] s4_remaining_less;

  logic [63:0] read_data;
  logic [63:0] write_data;
  logic [23:0] entry_offset;
  logic [23:0] entry_remaining;
  logic [10:0] room;
  logic [23:0] next_offset;
  logic [23:0] next_remaining;

  // Start only on even cycles, so reads fall on even cycles and the stage 4
  // writes on odd ones, because the table has a single port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_cycle <= 1'b1;
    end else begin
      even_cycle <= !even_cycle;
    end
  end

  assign op_ready = even_cycle;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid && op_ready;
      s2_valid <= s1_valid && !s1_store;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // stage 1 reads the table, or writes a store
  always_ff @(posedge clk) begin
    s1_store <= op_store;
    s1_start <= op_start;
    s1_context <= op_context;
    s1_lane <= op_lane;
    s1_offset <= op_offset;
    s1_length <= op_length;
    s1_tag <= op_tag;
  end

  // A store takes the read slot of its stage 1, which stage 4 never
  // uses. The leg has no burst of that context in the pipeline then, so
  // no later write-back can overtake the store.
  sram_256x64 u_table (
    .clk   (clk),
    .ce    (s1_valid || s4_valid),
    .we    (s4_valid || (s1_valid && s1_store)),
    .addr  (s4_valid ? s4_context : s1_context),
    .wdata (s4_valid ? write_data : {s1_tag, s1_length, s1_offset}),
    .rdata (read_data)
  );

  // Stage 2 takes the value written by stage 4 in place of the table's,
  // which that write has not reached yet.
  always_ff @(posedge clk) begin
    s2_start <= s1_start;
    s2_context <= s1_context;
    s2_lane <= s1_lane;
    s3_start <= s2_start;
    s3_context <= s2_context;
    s3_lane <= s2_lane;
    if (s4_valid && s4_context == s2_context) begin
      s3_tag <= write_data[63:48];
      s3_entry <= write_data[47:0];
    end else begin
      s3_tag <= read_data[63:48];
      s3_entry <= read_data[47:0];
    end
  end

  // stage 3 prepares both outcomes of the cut
  assign entry_offset = s3_entry[23:0];
  assign entry_remaining = s3_entry[47:24];
  assign room = 11'd1024 - 11'(entry_offset[9:0]);

  always_ff @(posedge clk) begin
    s4_start <= s3_start;
    s4_context <= s3_context;
    s4_lane <= s3_lane;
    s4_offset <= entry_offset;
    s4_remaining <= entry_remaining;
    s4_tag <= s3_tag;
    s4_room <= room;
    s4_fits <= entry_remaining[23:11] == '0 && entry_remaining[10:0] <= room;
    s4_offset_all <= entry_offset + entry_remaining;
    s4_offset_chunk <= {entry_offset[23:10] + 14'd1, 10'd0};
    s4_remaining_less <= entry_remaining - 24'(room);
  end

  // stage 4 writes back, a start unchanged
  always_comb begin
    if (s4_start) begin
      next_offset = s4_offset;
      next_remaining = s4_remaining;
    end else if (s4_fits) begin
      next_offset = s4_offset_all;
      next_remaining = '0;
    end else begin
      next_offset = s4_offset_chunk;
      next_remaining = s4_remaining_less;
    end
  end

  assign write_data = {s4_tag, next_remaining, next_offset};

  assign start_valid = s4_valid && s4_start;
  assign start_tag = s4_tag;
  assign start_last_chunk = 14'((s4_offset_all - 24'd1) >> 10);

  assign cut_valid = s4_valid && !s4_start;
  assign cut_lane = s4_lane;
  assign cut_context = s4_context;
  assign cut_offset = s4_offset;
  assign cut_length = s4_fits ? s4_remaining[10:0] : s4_room;
  assign cut_end = next_offset;
  assign cut_last = s4_fits;

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(s1_valid && s4_valid))
    else $error("progress table read and write in one cycle");

  // a store meets no operation of its context still in the pipeline
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   s1_valid && s1_store |-> !(s2_valid && s2_context == s1_context)
                                            && !(s3_valid && s3_context == s1_context)
                                            && !(s4_valid && s4_context == s1_context))
    else $error("progress store for context %0d meets an operation of that context", s1_context);
`endif

endmodule
