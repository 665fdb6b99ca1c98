// Fence drain aggregation

module upr_fence_aggregate
  import upr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [PORTS-1:0][PORTS-1:0] busy,
  input  logic [PORTS-1:0]            retire_valid,
  input  logic [PORTS-1:0][2:0]       retire_port,
  output logic [PORTS-1:0]            drained,
  output logic [PORTS-1:0][PORTS-1:0] decrement
);

  logic [PORTS-1:0][PORTS-1:0] busy_q;
  logic [PORTS-1:0][PORTS-1:0] busy_by_source;
  logic [PORTS-1:0] drained_q;
  logic [PORTS-1:0] retire_valid_q;
  logic [PORTS-1:0][2:0] retire_port_q;
  logic [PORTS-1:0][PORTS-1:0] decrement_q;

  // Turn busy[target][source] around to [source][target]
  for (genvar s = 0; s < PORTS; s++) begin : g_source
    for (genvar t = 0; t < PORTS; t++) begin : g_target
      assign busy_by_source[s][t] = busy_q[t][s];
    end
  end

  // Register the busy bits, then the drain of each source
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      drained_q <= '0;
    end else begin
      busy_q <= busy;
      for (int s = 0; s < PORTS; s++) begin
        drained_q[s] <= ~|busy_by_source[s];
      end
    end
  end

  // Register each owner's retirement, then steer it to its target
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid_q <= '0;
      retire_port_q <= '0;
      decrement_q <= '0;
    end else begin
      retire_valid_q <= retire_valid;
      retire_port_q <= retire_port;
      for (int t = 0; t < PORTS; t++) begin
        for (int s = 0; s < PORTS; s++) begin
          decrement_q[t][s] <= retire_valid_q[s] & (retire_port_q[s] == 3'(t));
        end
      end
    end
  end

  assign drained = drained_q;
  assign decrement = decrement_q;

endmodule
