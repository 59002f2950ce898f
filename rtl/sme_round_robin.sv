// Round-robin arbiter
module sme_round_robin #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] priority_mask;
  logic [N-1:0] masked_request;

  // Prefix ORs find the lowest request, where a subtraction would put a
  // carry chain in the path.
  function automatic logic [N-1:0] any_below(logic [N-1:0] bits);
    logic [N-1:0] below;
    below[0] = 1'b0;
    for (int index = 1; index < N; index++) begin
      below[index] = below[index-1] | bits[index-1];
    end
    return below;
  endfunction

  // lowest request above the last grant, else the lowest of all
  assign masked_request = request & priority_mask;
  assign grant = (|masked_request) ? (masked_request & ~any_below(masked_request)) : (request & ~any_below(request));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance && (|grant)) begin
      priority_mask <= any_below(grant);
    end
  end

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert ((grant & (grant - 1'b1)) == '0);
    end
  end
`endif

endmodule
