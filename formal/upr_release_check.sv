// Request release check on the slice

module upr_release_check
  import upr_pkg::*;
(
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  input  logic                lnk_rq_in_valid,
  input  logic [HDR_W-1:0]    lnk_rq_in_hdr,
  input  logic                lnk_cp_in_valid,
  input  logic [HDR_W-1:0]    lnk_cp_in_hdr,
  input  logic                lnk_rq_out_credit,
  input  logic                lnk_cp_out_credit,
  input  logic                xrq_gnt,
  input  logic                xrq_in_valid,
  input  logic [HDR_W-1:0]    xrq_in_hdr,
  input  logic                xcp_gnt,
  input  logic                xcp_in_valid,
  input  logic [HDR_W-1:0]    xcp_in_hdr,
  input  logic                xcp_gnt_local,
  input  logic [PORTS-1:0]    fence_dec,
  input  logic                fence_drained,
  input  logic                cto_tick,
  input  logic                cfg_sel,
  input  logic                cfg_write,
  input  logic [7:0]          cfg_addr,
  input  logic [31:0]         cfg_wdata,
  input  logic [2:0]          cfg_port_id
);

  logic                clk_core;
  logic [3:0]          scan_out;
  logic                lnk_rq_in_ready;
  logic                lnk_rq_in_credit;
  logic                lnk_cp_in_ready;
  logic                lnk_cp_in_credit;
  logic                lnk_rq_out_valid;
  logic [HDR_W-1:0]    lnk_rq_out_hdr;
  logic                lnk_cp_out_valid;
  logic [HDR_W-1:0]    lnk_cp_out_hdr;
  logic                xrq_req_valid;
  logic [PORTS-1:0]    xrq_req_dest;
  logic [HDR_W-1:0]    xrq_out_hdr;
  logic                xrq_credit;
  logic                xcp_req_valid;
  logic [PORTS-1:0]    xcp_req_dest;
  logic [HDR_W-1:0]    xcp_out_hdr;
  logic                xcp_req_local;
  logic [1:0]          xcp_credit;
  logic                fence_retire_valid;
  logic [2:0]          fence_retire_port;
  logic [PORTS-1:0]    fence_busy;
  logic                cfg_ack;
  logic [31:0]         cfg_rdata;
  logic                pb_rq_rel_valid;
  logic [HANDLE_W-1:0] pb_rq_rel_handle;
  logic                pb_cp_rel_valid;
  logic [HANDLE_W-1:0] pb_cp_rel_handle;

  logic [1:0]          edges = 2'd0;
  logic                lost_case;

  upr_formal_clock clock (.clk(clk_core));

  upr_slice dut (.*);

  // Count core clock edges up to the end of reset
  always_ff @(posedge clk_core) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  // Hold rst_n low up to the first edge, free after it
  always_comb begin
    if (edges == 2'd0) begin
      assume (!rst_n);
    end
  end

`ifndef SCAN_FREE
  // Keep the slice in functional mode, with the clock gates under their enables
  always_comb begin
    assume (!scan_en);
    assume (!test_mode);
  end
`endif

`ifdef LEGAL_GRANTS
  // Grant only a pending request, as the crossbar arbiters do
  always_comb begin
    assume (!xrq_gnt || xrq_req_valid);
    assume (!xcp_gnt || xcp_req_valid);
    assume (!xcp_gnt_local || xcp_req_local);
  end
`endif

  // Flag a miss handle arriving over a pending handle
  // Qualify it with reset_n, because the mutated update sits in the branch
  // taken out of reset only.
  assign lost_case = dut.request_release.reset_n
                  && dut.request_release.pending_valid
                  && dut.request_release.first_valid
                  && !dut.request_release.second_valid;

  // Check from the second edge, once reset_n has cleared the slice
  always_comb begin
    if (edges == 2'd2) begin
      assert (!lost_case);
    end
  end

endmodule
