// Staging word to lane frame buffer gearbox
module sme_gearbox (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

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

  logic         full;
  logic [255:0] data;
  logic         half;
  logic [4:0]   word;
  logic         last;
  logic         epoch;
  logic [1:0]   part;
  logic         write_taken;
  logic         data_clk;

  assign write_valid = full;
  assign write_address = {half, word, part};
  assign write_data = data[64*part +: 64];
  assign write_taken = write_valid && write_ready;
  assign pop = write_taken && part == 2'd3;
  assign copy_done = pop && last;
  assign copy_done_half = half;
  assign copy_done_epoch = epoch;

  // four writes of 64 bits for each entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      part <= '0;
    end else begin
      if (in_valid) begin
        full <= 1'b1;
      end else if (pop) begin
        full <= 1'b0;
      end
      if (write_taken) begin
        part <= part + 2'd1;
      end
    end
  end

  // The entry loads only from the broadcast, so it runs on a gated clock.
  sme_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= in_data;
    half <= in_half;
    word <= in_word;
    last <= in_last;
    epoch <= in_epoch;
  end

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) in_valid |-> !full)
    else $error("gearbox overflow");
`endif

endmodule
