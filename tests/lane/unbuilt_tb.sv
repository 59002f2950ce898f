// Bench that does not build

module unbuilt_tb;

  initial begin
    undeclared_signal = 1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
