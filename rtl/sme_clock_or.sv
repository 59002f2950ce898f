// Clock OR of gated legs
module sme_clock_or (
  input  logic clock_0,
  input  logic clock_1,
  output logic clock_out
);

  OR2x2_ASAP7_75t_R u_or (
    .A (clock_0),
    .B (clock_1),
    .Y (clock_out)
  );

endmodule
