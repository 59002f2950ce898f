// Staging word to lane frame buffer gearbox
module sme_gearbox #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_half,
  input  logic [4:0]   in_word,
  input  logic         in_last,
  input  logic         in_epoch,
  input  logic [255:0] in_data,

  output logic         write_valid,
  input  logic         write_ready,
  output logic [7:0]   write_address,
  output logic [63:0]  write_data,

  output logic         pop,
  output logic         copy_done,
  output logic         copy_done_half,
  output logic         copy_done_epoch
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][255:0] data;
  logic [DEPTH-1:0]        half;
  logic [DEPTH-1:0][4:0]   word;
  logic [DEPTH-1:0]        last;
  logic [DEPTH-1:0]        epoch;
  logic [INDEX_BITS-1:0]   head;
  logic [INDEX_BITS-1:0]   tail;
  logic [INDEX_BITS:0]     count;
  logic [1:0]              part;
  logic                    write_taken;

  assign write_valid = count != '0;
  assign write_address = {half[head], word[head], part};
  assign write_data = data[head][64*part +: 64];
  assign write_taken = write_valid && write_ready;
  assign pop = write_taken && part == 2'd3;
  assign copy_done = pop && last[head];
  assign copy_done_half = half[head];
  assign copy_done_epoch = epoch[head];

  // four writes of 64 bits for each entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      part <= '0;
    end else begin
      if (in_valid) begin
        tail <= tail + 1'b1;
      end
      if (write_taken) begin
        part <= part + 2'd1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      count <= count + (INDEX_BITS+1)'(in_valid) - (INDEX_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      data[tail] <= in_data;
      half[tail] <= in_half;
      word[tail] <= in_word;
      last[tail] <= in_last;
      epoch[tail] <= in_epoch;
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> (count < (INDEX_BITS+1)'(DEPTH) || pop))
    else $error("gearbox overflow");
`endif

endmodule
