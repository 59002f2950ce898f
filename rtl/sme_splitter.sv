// Command splitter
module sme_splitter
  import sme_pkg::*;
  import sme_context_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic [15:0]          now_tick,

  // firmware command queue
  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic [127:0]         cmd_data,

  // free context
  input  logic                 pick_valid,
  input  logic [7:0]           pick_context,
  output logic                 take,

  // command half, read by the rx intake (0) and the merger (1)
  input  logic [1:0]           command_read_valid,
  output logic [1:0]           command_read_grant,
  input  logic [1:0][7:0]      command_read_context,
  output logic [1:0]           command_read_data_valid,
  input  logic                 command_read_block,
  output logic [95:0]          command_read_data,

  // run-time half, written once per command
  output logic                 row_request_valid,
  output logic [7:0]           row_request_context,
  output context_row_t         row_request_row,
  input  logic                 row_request_grant,

  // COMMAND frames, one queue per leg
  output logic [1:0]           cmf_valid,
  input  logic [1:0]           cmf_ready,
  output logic [1:0][7:0]      cmf_context,
  output logic [1:0][3:0]      cmf_target,
  output logic [1:0][31:0]     cmf_block_address,
  output logic [1:0][23:0]     cmf_byte_count
);

  typedef enum logic [1:0] {
    IDLE,
    ROW,
    FRAMES
  } state_t;

  state_t state;

  logic         cmd_valid_in;
  logic         cmd_offered;
  logic [127:0] cmd_data_in;
  logic         accepted;
  logic [7:0]   context_index;
  logic [31:0]  block_address;
  logic [23:0]  byte_count;
  logic [3:0]   target_a;
  logic [3:0]   target_b;

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_read_data;
  logic [1:0]   read_pending;
  logic         read_block;

  // Register the command port as it stands and decide a cycle later,
  // because cmd_ready falls in the cycle after a command is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_in <= 1'b0;
      cmd_offered <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      cmd_valid_in <= cmd_valid;
      cmd_offered <= cmd_ready;
      cmd_ready <= pick_valid && (&cmf_ready) && state == IDLE && !accepted && !(cmd_valid && cmd_ready);
    end
  end

  always_ff @(posedge clk) begin
    cmd_data_in <= cmd_data;
  end

  assign accepted = cmd_valid_in && cmd_offered;
  assign take = accepted;

  // The pick can move to a lower context freed meanwhile, which is still a
  // free one, so the context is bound here and not at the handshake.
  logic bind_clk;

  sme_clock_gate u_bind_gate (
    .clk         (clk),
    .enable      (accepted),
    .test_enable (test_enable),
    .gated_clk   (bind_clk)
  );

  always_ff @(posedge bind_clk) begin
    context_index <= pick_context;
    block_address <= cmd_data_in[CMD_BLOCK_ADDRESS_LSB +: 32];
    byte_count <= cmd_data_in[CMD_BYTE_COUNT_LSB +: 24];
    target_a <= cmd_data_in[CMD_TARGET_A_LSB +: 4];
    target_b <= cmd_data_in[CMD_TARGET_B_LSB +: 4];
  end

  // command half: the splitter's write wins, then the intake's read
  assign command_read_grant[0] = command_read_valid[0] && !accepted;
  assign command_read_grant[1] = command_read_valid[1] && !command_read_valid[0] && !accepted;
  assign sram_enable = accepted || (|command_read_valid);
  assign sram_write = accepted;

  always_comb begin
    if (accepted) begin
      sram_address = pick_context;
    end else if (command_read_valid[0]) begin
      sram_address = command_read_context[0];
    end else begin
      sram_address = command_read_context[1];
    end
  end

  sram_256x128 u_command_half (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_address),
    .wdata (cmd_data_in),
    .rdata (sram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
      command_read_data_valid <= '0;
    end else begin
      read_pending <= command_read_grant;
      command_read_data_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_block <= command_read_grant[0] && command_read_block;
  end

  // The macro's inputs are not registered here, so its word is valid in
  // the cycle after the grant only and is taken then.
  logic read_clk;

  sme_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (|read_pending),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // A COMMAND frame that waited for its lane takes its block address in
  // place of the host address.
  always_ff @(posedge read_clk) begin
    command_read_data[95:48] <= sram_read_data[95:48];
    command_read_data[47:0] <= read_block ? {16'h0000, sram_read_data[CMD_BLOCK_ADDRESS_LSB +: 32]}
                                          : sram_read_data[47:0];
  end

  // Write the run-time half before the COMMAND frames leave, so a quick
  // XFER_RDY always finds its leg waiting.
  always_comb begin
    row_request_row = '0;
    row_request_row.start_tick = now_tick[14:0];
    for (int leg = 0; leg < 2; leg++) begin
      row_request_row.legs[leg].state = LEG_COMMAND;
      row_request_row.legs[leg].start_tick = now_tick;
    end
  end

  assign row_request_valid = state == ROW;
  assign row_request_context = context_index;

  // step through one command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cmf_valid <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accepted) begin
            state <= ROW;
          end
        end
        ROW: begin
          if (row_request_grant) begin
            state <= FRAMES;
            cmf_valid <= '1;
          end
        end
        default: begin
          cmf_valid <= cmf_valid & ~cmf_ready;
          if ((cmf_valid & ~cmf_ready) == '0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The bound fields stay until both COMMAND frames are taken, because no
  // command is accepted before the splitter is idle again.
  always_comb begin
    for (int leg = 0; leg < 2; leg++) begin
      cmf_context[leg] = context_index;
      cmf_block_address[leg] = block_address;
      cmf_byte_count[leg] = byte_count;
    end
    cmf_target[0] = target_a;
    cmf_target[1] = target_b;
  end

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // A drain of the receive path may hold the pick from the cycle after the
  // handshake, so the context map checks the pick of each take instead.
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!accepted || state == IDLE);
    end
  end
`endif

endmodule
