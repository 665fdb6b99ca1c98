// Crossbar arbiter and egress credit counter

module upr_xbar_arbiter #(
  parameter int REQUESTERS = 6,
  parameter int CREDIT_W = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  input  logic [CREDIT_W-1:0]   credit,
  output logic [REQUESTERS-1:0] grant
);

  localparam int N = REQUESTERS;

  // Priority of requester t over requester s once requester k was granted,
  // for every k. The requester after k is then first in port order.
  function automatic logic [N-1:0] beats_after_grant(int s, int t);
    logic [N-1:0] mask;
    for (int k = 0; k < N; k++) begin
      mask[k] = ((t - k - 1 + 2 * N) % N) < ((s - k - 1 + 2 * N) % N);
    end
    return mask;
  endfunction

  logic [7:0] count_q;
  logic [7:0] count_next;
  logic has_credit_q;
  logic [CREDIT_W-1:0] credit_q;
  logic any_grant;
  logic [N-1:0][N-1:0] beats;

  // Rotating priority, row s holds the requesters that win over s. The
  // matrix is kept in flops rather than decoded from a pointer, so that a
  // grant is only an AND-NOR behind the requests.
  for (genvar s = 0; s < N; s++) begin : g_row
    for (genvar t = 0; t < N; t++) begin : g_col
      if (t == s) begin : g_self
        assign beats[s][t] = 1'b0;
      end else begin : g_other
        localparam logic [N-1:0] AFTER_GRANT = beats_after_grant(s, t);
        logic beats_q;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            beats_q <= (t < s);
          end else if (any_grant) begin
            beats_q <= |(grant & AFTER_GRANT);
          end
        end

        assign beats[s][t] = beats_q;
      end
    end

    assign grant[s] = has_credit_q & request[s] & ~|(request & beats[s]);
  end

  assign any_grant = has_credit_q & |request;

  // Egress credits, a return and a grant in the same cycle both count
  assign count_next = count_q + 8'(credit_q) - 8'(any_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      count_q <= '0;
      has_credit_q <= 1'b0;
    end else begin
      credit_q <= credit;
      count_q <= count_next;
      has_credit_q <= |count_next;
    end
  end

endmodule
