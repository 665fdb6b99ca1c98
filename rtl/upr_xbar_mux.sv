// Crossbar destination multiplexer

module upr_xbar_mux
  import upr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [PORTS-1:0]            grant,
  input  logic [PORTS-1:0][HDR_W-1:0] source_hdr,
  output logic                        dest_valid,
  output logic [HDR_W-1:0]            dest_hdr
);

  logic [PORTS-1:0] select_q;
  logic valid_q;

  // Register the grant beside the multiplexer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
      valid_q <= 1'b0;
    end else begin
      select_q <= grant;
      valid_q <= |grant;
    end
  end

  // Select the granted send register, one-hot AND-OR
  always_comb begin
    dest_hdr = '0;
    for (int s = 0; s < PORTS; s++) begin
      dest_hdr = dest_hdr | ({HDR_W{select_q[s]}} & source_hdr[s]);
    end
  end

  assign dest_valid = valid_q;

endmodule
