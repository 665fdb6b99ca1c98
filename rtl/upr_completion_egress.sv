// Completion egress

module upr_completion_egress
  import upr_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic                xcp_in_valid,
  input  logic [HDR_W-1:0]    xcp_in_hdr,
  input  logic                local_valid,
  input  logic [HDR_W-1:0]    local_hdr,
  input  logic                local_checked,

  output logic                check_valid,
  output logic [7:0]          check_index,
  output logic [1:0]          check_generation,
  output logic                check_timeout,
  output logic                check_own,
  input  logic                check_pass,
  input  logic                check_sent,

  output logic                table_read_enable,
  output logic [7:0]          table_read_index,
  input  logic [63:0]         table_entry,

  output logic                lnk_cp_out_valid,
  output logic [HDR_W-1:0]    lnk_cp_out_hdr,
  input  logic                lnk_cp_out_credit,
  output logic [1:0]          xcp_credit,

  output logic                retire_valid,
  output logic [2:0]          retire_port,

  output logic                drop_valid,
  output logic                drop_release_valid,
  output logic [HANDLE_W-1:0] drop_release_handle
);

  logic             input_valid;
  logic [HDR_W-1:0] input_hdr;
  logic             input_checked;
  logic             input_local;

  logic             check_valid_q;
  logic             check_hdr_valid;
  logic [HDR_W-1:0] check_hdr;
  logic             check_passed;
  logic             check_was_sent;
  logic             check_local;
  logic             check_clk;

  logic             deliver;
  logic [HDR_W-1:0] restored_hdr;
  logic             output_clk;
  logic             retire;

  // Crossbar input register, own completions included
  // The arbiter grants the own completion and the crossbar sources in
  // different cycles, so both never arrive together. The register takes its
  // input in every cycle, because it never stalls and a clock gate enabled
  // from the port could not meet its setup within the port's budget.
  always_ff @(posedge clk) begin
    input_hdr <= local_valid ? local_hdr : xcp_in_hdr;
    input_checked <= local_valid ? local_checked : 1'b1;
    input_local <= local_valid;
  end

  // Check the tag and read its entry
  assign check_valid = input_valid && input_checked;
  assign check_index = input_hdr[TAG_LSB + FTAG_INDEX_LSB +: 8];
  assign check_generation = input_hdr[TAG_LSB + FTAG_GENERATION_LSB +: 2];

  // Let an own timeout completion pass only while its tag is still timed out,
  // so that one that waited for credit never retires a later request
  assign check_timeout = input_local && (input_hdr[STATUS_LSB +: 3] == STATUS_CTO);
  assign check_own = input_local;
  assign table_read_enable = check_valid;
  assign table_read_index = check_index;

  upr_clock_gate check_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_hdr <= input_hdr;
    check_valid_q <= input_checked;
    check_passed <= check_pass;
    check_was_sent <= check_sent;
    check_local <= input_local;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      check_hdr_valid <= 1'b0;
    end else begin
      input_valid <= xcp_in_valid || local_valid;
      check_hdr_valid <= input_valid;
    end
  end

  // Restore the requester's ID and tag
  assign deliver = check_hdr_valid && (!check_valid_q || check_passed);

  always_comb begin
    restored_hdr = check_hdr;
    if (check_valid_q) begin
      restored_hdr[REQUESTER_LSB +: 16] = table_entry[15:0];
      restored_hdr[TAG_LSB +: TAG_W] = table_entry[29:16];
      if (check_local) begin
        restored_hdr[CLASS_LSB +: 2] = table_entry[36:35];
      end
    end
  end

  upr_clock_gate output_gate (
    .clk         (clk),
    .enable      (deliver),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    lnk_cp_out_hdr <= restored_hdr;
  end

  // Drop a completion that failed the check
  assign drop_valid = check_hdr_valid && check_valid_q && !check_passed;
  assign drop_release_valid = drop_valid && check_hdr[HANDLE_VALID_BIT];
  assign drop_release_handle = check_hdr[HANDLE_LSB +: HANDLE_W];

  // Retire sent writes and return credits
  assign retire = deliver && check_valid_q && check_was_sent && (table_entry[34:33] == OP_WRITE[1:0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lnk_cp_out_valid <= 1'b0;
      retire_valid <= 1'b0;
      retire_port <= 3'd0;
      xcp_credit <= 2'd0;
    end else begin
      lnk_cp_out_valid <= deliver;
      retire_valid <= retire;
      if (retire) begin
        retire_port <= table_entry[32:30];
      end
      xcp_credit <= {1'b0, lnk_cp_out_credit} + {1'b0, drop_valid};
    end
  end

endmodule
