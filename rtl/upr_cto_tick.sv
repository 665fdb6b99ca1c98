// Completion-timeout tick

module upr_cto_tick (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ref,
  input  logic        rst_ref_n,
  input  logic        scan_en,
  input  logic [15:0] divider,
  output logic        tick
);

  logic toggle_q;
  logic toggle_sync;
  logic toggle_seen_q;
  logic ref_edge;
  logic [16:0] count_plus;
  logic last_count;
  logic count_load;
  logic count_clk;
  logic [15:0] count_q;
  logic tick_q;

  // Toggle on every reference cycle
  always_ff @(posedge clk_ref) begin
    if (!rst_ref_n) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= ~toggle_q;
    end
  end

  // Bring the toggle into the core domain
  upr_sync u_toggle_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (toggle_q),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      toggle_seen_q <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_sync;
    end
  end

  assign ref_edge = toggle_sync ^ toggle_seen_q;

  // Count reference cycles, a divider of 0 holds the count at 0
  assign count_plus = {1'b0, count_q} + 17'd1;
  assign last_count = (divider == 16'd0) | (count_plus >= {1'b0, divider});
  assign count_load = ref_edge | ~rst_core_n;

  upr_clock_gate u_count_gate (
    .clk         (clk_core),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_core_n) begin
      count_q <= '0;
    end else if (last_count) begin
      count_q <= '0;
    end else begin
      count_q <= count_plus[15:0];
    end
  end

  // Tick for one core cycle
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tick_q <= 1'b0;
    end else begin
      tick_q <= ref_edge & last_count & (divider != 16'd0);
    end
  end

  assign tick = tick_q;

endmodule
