// Top registers, ring node 0
module sme_control_registers
  import sme_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 test_enable,
  input  logic [RING_BITS-1:0] ring_in,
  output logic [RING_BITS-1:0] ring_out,

  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // Quasi-static: these come straight from ring_clk flops. Firmware
  // changes them only while no write is in flight, so a core register
  // never samples one as it changes.
  output logic [63:0]          initiator_address,
  output logic [15:0][63:0]    target_address,

  // core_clk copies
  output logic [31:0]          xfer_rdy_timeout,
  output logic [31:0]          response_timeout,

  // context release, on core_clk
  output logic                 release_valid,
  input  logic                 release_ready,
  output logic                 release_all,
  output logic [7:0]           release_context,

  // status and events on core_clk
  input  logic [8:0]           free_count,
  input  logic [8:0]           quarantine_count,
  input  logic                 double_fetch,
  input  logic                 read_error_counted,
  input  logic [1:0]           unmatched
);

  localparam logic [31:0] IDENTITY = 32'h534D0001;
  localparam logic [31:0] ADDRESS_HIGH_RESET = 32'h50000000;
  localparam logic [31:0] INITIATOR_LOW_RESET = 32'h00000001;
  localparam logic [31:0] TARGET_LOW_RESET = 32'h00000100;
  localparam logic [31:0] TIMEOUT_RESET = 32'd256;

  // status word carried to ring_clk
  typedef struct packed {
    logic [8:0]  quarantine_count;
    logic [8:0]  free_count;
    logic [31:0] double_fetches;
    logic [31:0] read_errors;
    logic [31:0] unmatched_frames;
  } status_t;

  logic        reg_write;
  logic        reg_read;
  logic [7:0]  reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  logic [31:0] xfer_rdy_timeout_ring;
  logic [31:0] response_timeout_ring;

  logic        release_write;
  logic        release_write_ready;
  logic        release_active;
  logic [8:0]  release_word;

  logic [31:0] double_fetches;
  logic [31:0] read_errors;
  logic [31:0] unmatched_frames;
  logic [32:0] unmatched_sum;
  logic [32:0] double_fetches_sum;
  logic [32:0] read_errors_sum;
  status_t     status_core;
  status_t     status_ring;

  sme_ring_node u_node (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .node_id     (4'd0),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .reg_address (reg_address),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  // writable registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      initiator_address <= {ADDRESS_HIGH_RESET, INITIATOR_LOW_RESET};
      xfer_rdy_timeout_ring <= TIMEOUT_RESET;
      response_timeout_ring <= TIMEOUT_RESET;
    end else if (reg_write) begin
      case (reg_address)
        8'h01: initiator_address[63:32] <= reg_wdata;
        8'h02: initiator_address[31:0] <= reg_wdata;
        8'h03: xfer_rdy_timeout_ring <= reg_wdata;
        8'h04: response_timeout_ring <= reg_wdata;
        default: ;
      endcase
    end
  end

  // The target table loads each word on its own gated clock, for a write or
  // the ring reset. The reset words differ only in their low four bits, so
  // one shared multiplexer serves every word.
  logic [31:0] table_high_data;
  logic [27:0] table_low_data;

  assign table_high_data = ring_rst_n ? reg_wdata : ADDRESS_HIGH_RESET;
  assign table_low_data = ring_rst_n ? reg_wdata[31:4] : TARGET_LOW_RESET[31:4];

  for (genvar target = 0; target < 16; target++) begin : g_target
    logic high_clk;
    logic low_clk;

    sme_clock_gate u_high_gate (
      .clk         (ring_clk),
      .enable      (!ring_rst_n || (reg_write && reg_address == 8'(8'h10 + 2 * target))),
      .test_enable (test_enable),
      .gated_clk   (high_clk)
    );

    sme_clock_gate u_low_gate (
      .clk         (ring_clk),
      .enable      (!ring_rst_n || (reg_write && reg_address == 8'(8'h11 + 2 * target))),
      .test_enable (test_enable),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge high_clk) begin
      target_address[target][63:32] <= table_high_data;
    end

    always_ff @(posedge low_clk) begin
      target_address[target][31:0] <= {table_low_data, ring_rst_n ? reg_wdata[3:0] : 4'(target)};
    end
  end

  // read back
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    case (reg_address)
      8'h00: reg_rdata = IDENTITY;
      8'h01: reg_rdata = initiator_address[63:32];
      8'h02: reg_rdata = initiator_address[31:0];
      8'h03: reg_rdata = xfer_rdy_timeout_ring;
      8'h04: reg_rdata = response_timeout_ring;
      8'h05: reg_rdata = '0;
      8'h06: reg_rdata = {7'h00, status_ring.quarantine_count, 7'h00, status_ring.free_count};
      8'h07: reg_rdata = status_ring.double_fetches;
      8'h08: reg_rdata = status_ring.read_errors;
      8'h09: reg_rdata = status_ring.unmatched_frames;
      default: begin
        // Target i sits at 0x10 + 2i, so address bits 4:1 are i with its
        // top bit inverted.
        if (reg_address >= 8'h10 && reg_address <= 8'h2F) begin
          reg_rdata = reg_address[0] ? target_address[{~reg_address[4], reg_address[3:1]}][31:0]
                                     : target_address[{~reg_address[4], reg_address[3:1]}][63:32];
        end else begin
          reg_error = 1'b1;
        end
      end
    endcase
  end

  // The timeouts may change under traffic, so they cross as whole words.
  sme_mailbox #(
    .WIDTH       (64),
    .RESET_VALUE ({TIMEOUT_RESET, TIMEOUT_RESET})
  ) u_timeout_crossing (
    .source_clk        (ring_clk),
    .source_rst_n      (ring_rst_n),
    .source_data       ({xfer_rdy_timeout_ring, response_timeout_ring}),
    .destination_clk   (core_clk),
    .destination_rst_n (core_rst_n),
    .destination_data  ({xfer_rdy_timeout, response_timeout})
  );

  // Releases are events, so they cross through a queue. The core side
  // drains it far faster than the ring can fill it.
  assign release_write = reg_write && reg_address == 8'h05;

  sme_gray_fifo #(
    .WIDTH (9),
    .DEPTH (4)
  ) u_release_queue (
    .wr_clk    (ring_clk),
    .wr_rst_n  (ring_rst_n),
    .wr_valid  (release_write),
    .wr_ready  (release_write_ready),
    .wr_data   (reg_wdata[8:0]),
    .wr_free   (),
    .wr_active (release_active),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n),
    .rd_valid  (release_valid),
    .rd_ready  (release_ready),
    .rd_data   (release_word),
    .rd_active ()
  );

  assign release_all = release_word[8];
  assign release_context = release_word[7:0];

  // saturating counters of node 0
  assign unmatched_sum = {1'b0, unmatched_frames} + 33'(unmatched[0]) + 33'(unmatched[1]);
  assign double_fetches_sum = {1'b0, double_fetches} + 1'b1;
  assign read_errors_sum = {1'b0, read_errors} + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      double_fetches <= '0;
      read_errors <= '0;
      unmatched_frames <= '0;
    end else begin
      if (double_fetch && !double_fetches_sum[32]) begin
        double_fetches <= double_fetches_sum[31:0];
      end
      if (read_error_counted && !read_errors_sum[32]) begin
        read_errors <= read_errors_sum[31:0];
      end
      if (unmatched != '0) begin
        unmatched_frames <= unmatched_sum[32] ? '1 : unmatched_sum[31:0];
      end
    end
  end

  always_comb begin
    status_core.quarantine_count = quarantine_count;
    status_core.free_count = free_count;
    status_core.double_fetches = double_fetches;
    status_core.read_errors = read_errors;
    status_core.unmatched_frames = unmatched_frames;
  end

  sme_mailbox #(
    .WIDTH ($bits(status_t))
  ) u_status_crossing (
    .source_clk        (core_clk),
    .source_rst_n      (core_rst_n),
    .source_data       (status_core),
    .destination_clk   (ring_clk),
    .destination_rst_n (ring_rst_n),
    .destination_data  (status_ring)
  );

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic checks_on = 1'b0;
  always_ff @(posedge ring_clk) if (!ring_rst_n) checks_on <= 1'b1;

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && checks_on) begin
      assert (!(release_write && release_active) || release_write_ready);
    end
  end
`endif

endmodule
