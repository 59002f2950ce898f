// Scan shift testbench

module scan_tb;

  import sme_pkg::*;

  // chain ports and lengths of the netlist under test
  `include "scan_chains.svh"

  localparam int WALK_BITS = 17;
  localparam int WORD_BITS = 64;
  localparam int PATTERN_BITS = WALK_BITS + WORD_BITS;
  localparam int TAIL_BITS = 8;

  // shift clock
  logic ring_clk = 0;
  always #5.0 ring_clk = !ring_clk;

  // shift mode pins
  logic                  test_mode = 1;
  logic                  scan_en = 1;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  // Other inputs stay quiet. The test muxes give every domain ring_clk, so
  // the PLL and recovered clock pins are held low, and the resets are held
  // off because the reset synchronizers pass the pins straight through.
  logic tx24_clk = 0;
  logic tx12_clk = 0;
  logic [RING_BITS-1:0] ring_in = '0;
  logic [RING_BITS-1:0] ring_out;

`ifdef SCAN_LEVEL_TOP
  logic core_clk = 0;
  logic rst_core_n = 1;
  logic rst_ring_n = 1;
  logic cmd_valid = 0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;
  logic cpl_valid;
  logic cpl_ready = 0;
  logic [63:0] cpl_data;
  logic axi_arvalid;
  logic axi_arready = 0;
  logic [AXI_ID_BITS-1:0] axi_arid;
  logic [AXI_ADDR_BITS-1:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_rvalid = 0;
  logic axi_rready;
  logic [AXI_ID_BITS-1:0] axi_rid = '0;
  logic [AXI_DATA_BITS-1:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 0;
  logic [PT_BITS-1:0] pt_in = '0;
  logic [PT_BITS-1:0] pt_out;

  `define SCAN_PHY_PINS(n) \
    logic phy``n``_rx_clk = 0; \
    logic [DWORD_BITS-1:0] phy``n``_rx_data = '0; \
    logic [DWORD_BITS-1:0] phy``n``_tx_data; \
    logic phy``n``_rate_24g = 1; \
    logic phy``n``_link_up = 0; \
    logic phy``n``_rst_tx_n = 1; \
    logic phy``n``_rst_rx_n = 1;

  `SCAN_PHY_PINS(0)
  `SCAN_PHY_PINS(1)
  `SCAN_PHY_PINS(2)
  `SCAN_PHY_PINS(3)
  `SCAN_PHY_PINS(4)
  `SCAN_PHY_PINS(5)
  `SCAN_PHY_PINS(6)
  `SCAN_PHY_PINS(7)

  sataran_sme dut (.*);
`else
  // The top's test mux drives the partition's core_clk pin with ring_clk.
  logic core_clk;
  assign core_clk = ring_clk;
  logic phy_rx_clk = 0;
  logic core_rst_n = 1;
  logic ring_rst_n = 1;
  logic phy_rst_tx_n = 1;
  logic phy_rst_rx_n = 1;
  logic [2:0] lane_id = '0;
  logic [DWORD_BITS-1:0] phy_rx_data = '0;
  logic [DWORD_BITS-1:0] phy_tx_data;
  logic phy_rate_24g = 1;
  logic phy_link_up = 0;
  logic txf_valid = 0;
  logic txf_ready;
  logic [31:0] txf_data = '0;
  logic txf_sof = 0;
  logic txf_eof = 0;
  logic txs_valid;
  logic [11:0] txs_data;
  logic rxf_valid;
  logic rxf_ready = 0;
  logic [31:0] rxf_data;
  logic rxf_sof;
  logic rxf_eof;
  logic lst_ready;
  logic lst_link_up;
  logic lst_rate_24g;

  sme_lane dut (.*);
`endif

  // Build each chain's pattern: a walking one, then a word of its own
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  function automatic logic [63:0] chain_word(int port);
    logic [63:0] state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(port + 1);
    for (int round = 0; round < 4; round++) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
    end
    return state;
  endfunction

  // The chain ends on QN and every stage takes the previous QN, so a chain
  // of odd length returns its input inverted.
  function automatic logic expected_bit(int chain, int index);
    logic value = index < PATTERN_BITS ? pattern[chain][index] : 1'b0;
    return value ^ CHAIN_LENGTH[chain][0];
  endfunction

  initial begin
    automatic int longest = 0;
    automatic int cycles;
    automatic int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = '0;
      pattern[chain][WALK_BITS / 2] = 1'b1;
      pattern[chain][PATTERN_BITS-1:WALK_BITS] = chain_word(CHAIN_PORT[chain]);
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    cycles = longest + PATTERN_BITS + TAIL_BITS;
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Drive the first bit ahead of the first edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[CHAIN_PORT[chain]] = pattern[chain][0];
    end

    // Shift, comparing each chain's output once its pattern reaches the end
    for (int edge_count = 1; edge_count < cycles; edge_count++) begin
      @(posedge ring_clk);
      @(negedge ring_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = edge_count - CHAIN_LENGTH[chain];
        automatic logic seen = scan_out[CHAIN_PORT[chain]];
        if (index >= 0 && index < PATTERN_BITS + TAIL_BITS && seen !== expected_bit(chain, index)) begin
          if (mismatches[chain] < 3) begin
            $display("scan: chain %0d bit %0d after %0d edges is %b, expected %b",
                     CHAIN_PORT[chain], index, edge_count, seen, expected_bit(chain, index));
          end
          if (mismatches[chain] == 0) first_mismatch[chain] = index;
          mismatches[chain]++;
        end
        scan_in[CHAIN_PORT[chain]] = edge_count < PATTERN_BITS ? pattern[chain][edge_count] : 1'b0;
      end
      if (edge_count % 1000 == 0) begin
        $display("scan: %0d of %0d cycles", edge_count, cycles);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("scan: chain %0d on %s, %0d flops, passed", CHAIN_PORT[chain], CHAIN_CLOCK[chain], CHAIN_LENGTH[chain]);
      end else begin
        failed++;
        $display("scan: chain %0d on %s, %0d flops, FAILED with %0d of %0d bits wrong from bit %0d",
                 CHAIN_PORT[chain], CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], mismatches[chain],
                 PATTERN_BITS + TAIL_BITS, first_mismatch[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

endmodule
