// Staging buffer and its read broadcast
module sme_staging (
  input  logic         clk,
  input  logic         rst_n,

  // read from the grant's address register
  input  logic         read_valid,
  input  logic [9:0]   read_address,
  input  logic [3:0]   read_slot,
  input  logic         read_last,
  input  logic         read_epoch,

  // write from fetch
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [9:0]   write_address,
  input  logic [255:0] write_data,

  // broadcast to leg A lanes
  output logic         west_valid,
  output logic [3:0]   west_slot,
  output logic [4:0]   west_word,
  output logic         west_last,
  output logic         west_epoch,
  output logic [255:0] west_data,

  // broadcast to leg B lanes
  output logic         east_valid,
  output logic [3:0]   east_slot,
  output logic [4:0]   east_word,
  output logic         east_last,
  output logic         east_epoch,
  output logic [255:0] east_data
);

  logic [1:0]        read_bank;
  logic [1:0]        write_bank;
  logic              write_enable;
  logic [3:0]        bank_read;
  logic [3:0][255:0] bank_data;
  logic [3:0][255:0] bank_data_q;

  logic              read1_valid;
  logic [3:0]        read1_slot;
  logic [4:0]        read1_word;
  logic              read1_last;
  logic              read1_epoch;

  logic              read2_valid;
  logic [3:0]        read2_slot;
  logic [4:0]        read2_word;
  logic              read2_last;
  logic              read2_epoch;
  logic [255:0]      read2_data;

  logic              west1_valid;
  logic [3:0]        west1_slot;
  logic [4:0]        west1_word;
  logic              west1_last;
  logic              west1_epoch;
  logic [255:0]      west1_data;
  logic              east1_valid;
  logic [3:0]        east1_slot;
  logic [4:0]        east1_word;
  logic              east1_last;
  logic              east1_epoch;
  logic [255:0]      east1_data;

  // Words of an entry rotate over the banks, so the bank is the low two
  // bits of the word and the bank address is {entry, word[4:2]}.
  assign read_bank = read_address[1:0];
  assign write_bank = write_address[1:0];

  // reads win, a write waits one cycle
  assign write_ready = !(read_valid && read_bank == write_bank);
  assign write_enable = write_valid && write_ready;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       bank_write;
    logic [7:0] bank_address;

    assign bank_read[bank] = read_valid && read_bank == 2'(bank);
    assign bank_write = write_enable && write_bank == 2'(bank);
    assign bank_address = bank_read[bank] ? read_address[9:2] : write_address[9:2];

    sram_256x128 u_low (
      .clk   (clk),
      .ce    (bank_read[bank] || bank_write),
      .we    (bank_write),
      .addr  (bank_address),
      .wdata (write_data[127:0]),
      .rdata (bank_data[bank][127:0])
    );

    sram_256x128 u_high (
      .clk   (clk),
      .ce    (bank_read[bank] || bank_write),
      .we    (bank_write),
      .addr  (bank_address),
      .wdata (write_data[255:128]),
      .rdata (bank_data[bank][255:128])
    );

    // Register read data beside the bank, zero unless the bank was read, so
    // the broadcast can OR the four banks without a select that spans them.
    logic bank_read_q;

    always_ff @(posedge clk) begin
      bank_read_q <= bank_read[bank];
      bank_data_q[bank] <= bank_read_q ? bank_data[bank] : '0;
    end
  end

  // read tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      west1_valid <= 1'b0;
      east1_valid <= 1'b0;
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      read1_valid <= read_valid;
      read2_valid <= read1_valid;
      west1_valid <= read2_valid && !read2_slot[3];
      east1_valid <= read2_valid && read2_slot[3];
      west_valid <= west1_valid;
      east_valid <= east1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_slot <= read_slot;
    read1_word <= read_address[4:0];
    read1_last <= read_last;
    read1_epoch <= read_epoch;
    read2_slot <= read1_slot;
    read2_word <= read1_word;
    read2_last <= read1_last;
    read2_epoch <= read1_epoch;
  end

  assign read2_data = bank_data_q[0] | bank_data_q[1] | bank_data_q[2] | bank_data_q[3];

  // Broadcast stages carry data without enables, qualified by the valids,
  // to save a hold mux on every bit. The second stage holds the complement,
  // because every flop of the kit's scan set has only a QN output and
  // synthesis keeps each register's polarity. Each hop of the chain then
  // needs no inverter.
  logic [255:0] west_data_n;
  logic [255:0] east_data_n;

  assign west_data = ~west_data_n;
  assign east_data = ~east_data_n;

  always_ff @(posedge clk) begin
    west1_slot <= read2_slot;
    west1_word <= read2_word;
    west1_last <= read2_last;
    west1_epoch <= read2_epoch;
    west1_data <= read2_data;
    east1_slot <= read2_slot;
    east1_word <= read2_word;
    east1_last <= read2_last;
    east1_epoch <= read2_epoch;
    east1_data <= read2_data;
    west_slot <= west1_slot;
    west_word <= west1_word;
    west_last <= west1_last;
    west_epoch <= west1_epoch;
    west_data_n <= ~west1_data;
    east_slot <= east1_slot;
    east_word <= east1_word;
    east_last <= east1_last;
    east_epoch <= east1_epoch;
    east_data_n <= ~east1_data;
  end

endmodule
