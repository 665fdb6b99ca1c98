// Fence hold

module upr_fence
  import upr_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,

  input  logic       load,
  input  logic [7:0] load_index,
  input  logic [1:0] load_generation,

  input  logic       tick,
  input  logic       source_idle,
  input  logic       drained,

  output logic       hold,
  output logic       done_valid,
  output logic [7:0] done_index,
  output logic [1:0] done_generation,
  input  logic       done_take
);

  logic       active;
  logic       started;
  logic [3:0] guard;
  logic [1:0] age;
  logic [1:0] age_next;

  // Age with the fence's own tag
  assign age_next = load ? 2'd0
                  : (tick && active && (age != 2'd3)) ? age + 2'd1
                  : age;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      started <= 1'b0;
      guard <= 4'd0;
      age <= 2'd0;
    end else begin
      age <= age_next;
      if (load) begin
        active <= 1'b1;
        started <= 1'b0;
        guard <= 4'(FENCE_GUARD_CYCLES);
      end else if (active) begin
        // Release the hold at completion or when the tag times out
        if (done_take || (age_next == 2'(TAG_AGE_LIMIT))) begin
          active <= 1'b0;
        end
        if (!started && source_idle) begin
          started <= 1'b1;
        end
        if (started && (guard != 4'd0)) begin
          guard <= guard - 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      done_index <= load_index;
      done_generation <= load_generation;
    end
  end

  assign hold = active;
  assign done_valid = active && started && (guard == 4'd0) && drained;

endmodule
