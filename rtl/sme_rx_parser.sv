// Received frame parser of one lane
module sme_rx_parser
  import sme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        rxf_valid,
  output logic        rxf_ready,
  input  logic [31:0] rxf_data,
  input  logic        rxf_sof,
  input  logic        rxf_eof,

  // one decoded XFER_RDY or RESPONSE
  output logic        event_valid,
  input  logic        event_ready,
  output logic        event_response,
  output logic [15:0] event_tag,
  output logic [15:0] event_transfer_tag,
  output logic [31:0] event_first,
  output logic [31:0] event_second
);

  logic [3:0]  word_index;
  logic        frame_response;
  logic        word_taken;
  logic [3:0]  index;
  logic        frame_end;
  logic        frame_short;
  logic        event_short;
  logic        tag_clk;
  logic        first_clk;
  logic        second_clk;

  // Words stop while an event is held, so the captured fields are the event.
  assign rxf_ready = !event_valid;
  assign word_taken = rxf_valid && rxf_ready;
  assign index = rxf_sof ? 4'd0 : word_index;
  assign event_response = frame_response;

  // count words within the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (word_taken) begin
      if (rxf_eof) begin
        word_index <= '0;
      end else if (index != 4'hF) begin
        word_index <= index + 1'b1;
      end
    end
  end

  // keep the header fields
  always_ff @(posedge clk) begin
    if (word_taken && index == 4'd0) begin
      frame_response <= rxf_data[31:24] == FT_RESPONSE;
    end
  end

  sme_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (word_taken && index == 4'd4),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  sme_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (word_taken && index == 4'd6),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  sme_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (word_taken && index == 4'd7),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  // The fields hold the complement of the boundary word. Every scan flop of
  // the kit has only a QN output and synthesis keeps each register's
  // polarity, so the hop from the boundary slice then needs no inverters.
  logic [31:0] event_tag_n;
  logic [31:0] event_first_n;
  logic [31:0] event_second_n;

  always_ff @(posedge tag_clk) begin
    event_tag_n <= ~rxf_data;
  end

  always_ff @(posedge first_clk) begin
    event_first_n <= ~rxf_data;
  end

  always_ff @(posedge second_clk) begin
    event_second_n <= ~rxf_data;
  end

  assign event_tag = {~event_tag_n[31] || event_short, ~event_tag_n[30:16]};
  assign event_transfer_tag = ~event_tag_n[15:0];
  assign event_first = ~event_first_n;
  assign event_second = ~event_second_n;

  // The lane forwards only XFER_RDY and RESPONSE frames, cut to their first
  // eight words, and each one is taken by its header and first payload
  // dwords. A frame too short for its type still gives an event, with a tag
  // that names no context, so the intake or the merger drops and counts it.
  assign frame_end = word_taken && rxf_eof;
  assign frame_short = index < 4'(HEADER_DWORDS + RESPONSE_PAYLOAD_DWORDS - 1)
                    || (index < 4'(HEADER_DWORDS + XFER_RDY_PAYLOAD_DWORDS - 1) && !frame_response);

  always_ff @(posedge clk) begin
    if (frame_end) begin
      event_short <= frame_short;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (frame_end) begin
      event_valid <= 1'b1;
    end else if (event_ready) begin
      event_valid <= 1'b0;
    end
  end

endmodule
