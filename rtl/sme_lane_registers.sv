// Lane registers on the ring
module sme_lane_registers
  import sme_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           lane_id,
  input  logic [RING_BITS-1:0] ring_in,
  output logic [RING_BITS-1:0] ring_out,

  // status from other domains, synchronized here
  input  logic                 link_up,
  input  logic                 rate_24g,
  input  logic                 connected,
  input  logic                 ready,
  input  logic                 tx_reset_n,
  input  logic                 rx_reset_n,

  // counter snapshots from lane_clk and rx_clk
  output logic                 snapshot_request,
  output logic [2:0]           snapshot_index,
  input  logic                 snapshot_acknowledge,
  input  logic [31:0]          snapshot_value,
  output logic                 rx_snapshot_request,
  input  logic                 rx_snapshot_acknowledge,
  input  logic [31:0]          rx_snapshot_value,

  // configuration
  output logic [15:0]          retry_limit,
  output logic [15:0]          ack_timeout,
  output logic [15:0]          idle_limit,
  output logic [63:0]          sas_address
);

  logic        reg_write;
  logic        reg_read;
  logic [7:0]  reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  logic [31:0] retry_limit_reg;
  logic [31:0] ack_timeout_reg;
  logic [31:0] idle_limit_reg;
  logic [31:0] sas_high_reg;
  logic [31:0] sas_low_reg;
  logic [3:0]  status;
  logic        acknowledge_seen;
  logic        rx_acknowledge_seen;
  logic        tx_running;
  logic        rx_running;
  logic [31:0] counter_shadow [8];

  sme_ring_node u_node (
    .clk         (clk),
    .rst_n       (rst_n),
    .node_id     ({1'b0, lane_id} + 4'd1),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .reg_address (reg_address),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  sme_sync #(.WIDTH(6)) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({link_up, rate_24g, connected, ready, snapshot_acknowledge, rx_snapshot_acknowledge}),
    .q     ({status, acknowledge_seen, rx_acknowledge_seen})
  );

  sme_sync #(.WIDTH(2)) u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({tx_reset_n, rx_reset_n}),
    .q     ({tx_running, rx_running})
  );

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_limit_reg <= 32'd16;
      ack_timeout_reg <= 32'd1024;
      idle_limit_reg <= 32'd64;
      sas_high_reg <= 32'h5000_0000;
      sas_low_reg <= 32'h0000_0001;
    end else if (reg_write) begin
      unique case (reg_address)
        8'h01: retry_limit_reg <= reg_wdata;
        8'h02: ack_timeout_reg <= reg_wdata;
        8'h03: idle_limit_reg <= reg_wdata;
        8'h04: sas_high_reg <= reg_wdata;
        8'h05: sas_low_reg <= reg_wdata;
        default: begin
        end
      endcase
    end
  end

  // read mux
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    unique case (reg_address)
      8'h00: reg_rdata = {16'h4C41, 13'h0, lane_id};
      8'h01: reg_rdata = retry_limit_reg;
      8'h02: reg_rdata = ack_timeout_reg;
      8'h03: reg_rdata = idle_limit_reg;
      8'h04: reg_rdata = sas_high_reg;
      8'h05: reg_rdata = sas_low_reg;
      8'h06: reg_rdata = {28'h0, status};
      8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F: reg_rdata = counter_shadow[reg_address[2:0]];
      default: reg_error = reg_read || reg_write;
    endcase
  end

  // Counters are copied round robin, one lane counter and the overflow
  // count per handshake. A read returns a value up to a microsecond old.
  // The copies clear while the lane's own reset pin is low, so a read after
  // a lane reset never shows counts from before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
      rx_snapshot_request <= 1'b0;
      snapshot_index <= '0;
      for (int i = 0; i < 8; i++) begin
        counter_shadow[i] <= '0;
      end
    end else begin
      if (acknowledge_seen == snapshot_request && rx_acknowledge_seen == rx_snapshot_request) begin
        counter_shadow[snapshot_index] <= snapshot_value;
        counter_shadow[7] <= rx_snapshot_value;
        snapshot_index <= (snapshot_index == 3'd6) ? 3'd0 : snapshot_index + 1'b1;
        snapshot_request <= !snapshot_request;
        rx_snapshot_request <= !rx_snapshot_request;
      end
      if (!tx_running) begin
        for (int i = 0; i < 7; i++) begin
          counter_shadow[i] <= '0;
        end
      end
      if (!rx_running) begin
        counter_shadow[7] <= '0;
      end
    end
  end

  // saturate the settings for the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_limit <= 16'd16;
      ack_timeout <= 16'd1024;
      idle_limit <= 16'd64;
    end else begin
      retry_limit <= (retry_limit_reg[31:16] != '0) ? 16'hFFFF : retry_limit_reg[15:0];
      ack_timeout <= (ack_timeout_reg[31:16] != '0) ? 16'hFFFF : ack_timeout_reg[15:0];
      idle_limit <= (idle_limit_reg[31:16] != '0) ? 16'hFFFF : idle_limit_reg[15:0];
    end
  end

  assign sas_address = {sas_high_reg, sas_low_reg};

endmodule
