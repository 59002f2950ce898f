// Bench that ends cleanly without its pass line

module no_pass_line_tb;

  initial begin
    $display("BENCH FAIL");
    $finish;
  end

endmodule
