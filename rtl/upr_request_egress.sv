// Request egress

module upr_request_egress
  import upr_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             xrq_in_valid,
  input  logic [HDR_W-1:0] xrq_in_hdr,

  output logic             lnk_rq_out_valid,
  output logic [HDR_W-1:0] lnk_rq_out_hdr,
  input  logic             lnk_rq_out_credit,
  output logic             xrq_credit,

  output logic             write_sent_valid,
  output logic [2:0]       write_sent_source
);

  logic             input_valid;
  logic [HDR_W-1:0] input_hdr;
  logic             output_clk;

  // Crossbar input register
  // It takes its input in every cycle, as on the completion side: it never
  // stalls, and a clock gate enabled from the port misses its setup.
  always_ff @(posedge clk) begin
    input_hdr <= xrq_in_hdr;
  end

  // Output register
  upr_clock_gate output_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    lnk_rq_out_hdr <= input_hdr;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      lnk_rq_out_valid <= 1'b0;
      xrq_credit <= 1'b0;
    end else begin
      input_valid <= xrq_in_valid;
      lnk_rq_out_valid <= input_valid;
      xrq_credit <= lnk_rq_out_credit;
    end
  end

  // Count a write as it moves to the output register
  assign write_sent_valid = input_valid && (input_hdr[OPCODE_LSB +: 4] == OP_WRITE);
  assign write_sent_source = input_hdr[TAG_LSB + FTAG_SOURCE_LSB +: 3];

endmodule
