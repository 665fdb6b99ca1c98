// Formal core clock

module upr_formal_clock (
  output reg clk
);

  // Toggle once per solver step
  initial clk = 1'b0;
  always @($global_clock) clk <= !clk;

endmodule
