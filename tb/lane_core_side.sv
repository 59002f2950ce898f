// Lane bench core side

`timescale 1ns/1ps

module lane_core_side (
  input  logic        core_clk,
  input  logic        txf_ready,
  output logic        txf_valid = 0,
  output logic [31:0] txf_data = '0,
  output logic        txf_sof = 0,
  output logic        txf_eof = 0,
  input  logic        txs_valid,
  input  logic [11:0] txs_data,
  output logic        rxf_ready
);

  import sme_ref_pkg::*;

  bit          take_received = 1;
  logic [63:0] destination = TARGET_SAS_BASE;

  int          errors = 0;
  int          taken[$];
  int          status_of[int];
  real         status_ns = 0.0;

  localparam string STATUS_NAME[8] = '{"ACK", "NAK", "ACK_TIMEOUT", "REJECT_PERMANENT", "RETRIES_EXHAUSTED",
                                       "ABORTED", "status 6", "status 7"};

  assign rxf_ready = take_received;

  // one status for each frame, in the order taken
  always @(posedge core_clk) begin
    if (txs_valid) begin
      automatic int status = txs_data[11:9];
      status_ns = $realtime;
      if (taken.size() == 0) begin
        errors++;
        $display("ERROR %0t: core side: %s for context %0d with no frame outstanding", $realtime,
                 STATUS_NAME[status], txs_data[7:0]);
      end else begin
        automatic int expected = taken.pop_front();
        if (txs_data[7:0] != 8'(expected)) begin
          errors++;
          $display("ERROR %0t: core side: status for context %0d, expected %0d", $realtime, txs_data[7:0], expected);
        end
        status_of[expected] = status;
        $display("%0t: frame %0d reported %s", $realtime, expected, STATUS_NAME[status]);
      end
    end
  end

  // one DATA frame: descriptor, destination, header and payload
  task automatic send_frame(input int context_id, input int payload_dwords, input int offset = 0);
    logic [31:0] words[$];
    words.push_back({23'h0, 1'b0, 8'(context_id)});
    words.push_back(destination[63:32]);
    words.push_back(destination[31:0]);
    words.push_back({8'h01, destination[23:0]});
    words.push_back({8'h00, INITIATOR_SAS[23:0]});
    words.push_back(32'h0);
    words.push_back(32'h0);
    words.push_back({8'h00, 8'(context_id), 16'h0001});
    words.push_back(32'(offset));
    for (int i = 0; i < payload_dwords; i++)
      words.push_back(host_dword(48'(offset + 4 * i)));
    taken.push_back(context_id);
    foreach (words[i]) begin
      @(negedge core_clk);
      while (!txf_ready)
        @(negedge core_clk);
      txf_valid = 1;
      txf_data = words[i];
      txf_sof = (i == 0);
      txf_eof = (i == words.size() - 1);
      @(posedge core_clk);
      #0.1;
      txf_valid = 0;
      txf_sof = 0;
      txf_eof = 0;
    end
  endtask

endmodule
