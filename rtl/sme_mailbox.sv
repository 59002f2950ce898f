// Multi-bit value crossing by handshake
module sme_mailbox #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,

  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] destination_data
);

  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] hold;

  // Resend without pause, so either side recovers from its own reset
  // within one round trip. The held word is stable from a request toggle
  // until its acknowledge returns, so it needs no synchronizer.
  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
      hold <= RESET_VALUE;
    end else if (acknowledge_synced == request) begin
      request <= !request;
      hold <= source_data;
    end
  end

  sme_sync u_request_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // take the word once its request has settled
  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
      destination_data <= RESET_VALUE;
    end else if (request_synced != acknowledge) begin
      acknowledge <= request_synced;
      destination_data <= hold;
    end
  end

  sme_sync u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

endmodule
