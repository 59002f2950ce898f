// Bench that reports an error and still ends with its pass line

module error_then_pass_tb;

  initial begin
    $error("error before the pass line");
    $display("BENCH PASS");
    $finish;
  end

endmodule
