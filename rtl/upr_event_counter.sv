// Saturating event counter

module upr_event_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        increment,
  input  logic        clear,
  output logic [31:0] count
);

  logic counter_clk;

  upr_clock_gate counter_gate (
    .clk         (clk),
    .enable      (increment || clear || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!reset_n || clear) begin
      count <= 32'd0;
    end else if (count != 32'hFFFF_FFFF) begin
      count <= count + 32'd1;
    end
  end

endmodule
