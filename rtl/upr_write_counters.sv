// Outstanding write counters

module upr_write_counters
  import upr_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  logic             write_sent_valid,
  input  logic [2:0]       write_sent_source,
  input  logic [PORTS-1:0] retire,

  output logic [PORTS-1:0] busy
);

  logic [8:0] count [PORTS];

  for (genvar source = 0; source < PORTS; source++) begin : g_source
    logic       increment;
    logic [8:0] count_next;

    assign increment = write_sent_valid && (write_sent_source == 3'(source));

    // Leave the count unchanged on both, and never go below zero
    always_comb begin
      count_next = count[source];
      if (increment && !retire[source]) begin
        count_next = count[source] + 9'd1;
      end else if (!increment && retire[source] && (count[source] != 9'd0)) begin
        count_next = count[source] - 9'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count[source] <= 9'd0;
        busy[source] <= 1'b0;
      end else begin
        count[source] <= count_next;
        busy[source] <= (count_next != 9'd0);
      end
    end
  end

endmodule
