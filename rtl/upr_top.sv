// Router top level

module upr_top
  import upr_pkg::*;
(
  input  logic         lnk0_rq_in_valid,
  output logic         lnk0_rq_in_ready,
  input  logic [127:0] lnk0_rq_in_hdr,
  output logic         lnk0_rq_in_credit,
  input  logic         lnk0_cp_in_valid,
  output logic         lnk0_cp_in_ready,
  input  logic [127:0] lnk0_cp_in_hdr,
  output logic         lnk0_cp_in_credit,
  output logic         lnk0_rq_out_valid,
  output logic [127:0] lnk0_rq_out_hdr,
  input  logic         lnk0_rq_out_credit,
  output logic         lnk0_cp_out_valid,
  output logic [127:0] lnk0_cp_out_hdr,
  input  logic         lnk0_cp_out_credit,
  output logic         pb0_rq_rel_valid,
  output logic [15:0]  pb0_rq_rel_handle,
  output logic         pb0_cp_rel_valid,
  output logic [15:0]  pb0_cp_rel_handle,
  input  logic         lnk1_rq_in_valid,
  output logic         lnk1_rq_in_ready,
  input  logic [127:0] lnk1_rq_in_hdr,
  output logic         lnk1_rq_in_credit,
  input  logic         lnk1_cp_in_valid,
  output logic         lnk1_cp_in_ready,
  input  logic [127:0] lnk1_cp_in_hdr,
  output logic         lnk1_cp_in_credit,
  output logic         lnk1_rq_out_valid,
  output logic [127:0] lnk1_rq_out_hdr,
  input  logic         lnk1_rq_out_credit,
  output logic         lnk1_cp_out_valid,
  output logic [127:0] lnk1_cp_out_hdr,
  input  logic         lnk1_cp_out_credit,
  output logic         pb1_rq_rel_valid,
  output logic [15:0]  pb1_rq_rel_handle,
  output logic         pb1_cp_rel_valid,
  output logic [15:0]  pb1_cp_rel_handle,
  input  logic         lnk2_rq_in_valid,
  output logic         lnk2_rq_in_ready,
  input  logic [127:0] lnk2_rq_in_hdr,
  output logic         lnk2_rq_in_credit,
  input  logic         lnk2_cp_in_valid,
  output logic         lnk2_cp_in_ready,
  input  logic [127:0] lnk2_cp_in_hdr,
  output logic         lnk2_cp_in_credit,
  output logic         lnk2_rq_out_valid,
  output logic [127:0] lnk2_rq_out_hdr,
  input  logic         lnk2_rq_out_credit,
  output logic         lnk2_cp_out_valid,
  output logic [127:0] lnk2_cp_out_hdr,
  input  logic         lnk2_cp_out_credit,
  output logic         pb2_rq_rel_valid,
  output logic [15:0]  pb2_rq_rel_handle,
  output logic         pb2_cp_rel_valid,
  output logic [15:0]  pb2_cp_rel_handle,
  input  logic         lnk3_rq_in_valid,
  output logic         lnk3_rq_in_ready,
  input  logic [127:0] lnk3_rq_in_hdr,
  output logic         lnk3_rq_in_credit,
  input  logic         lnk3_cp_in_valid,
  output logic         lnk3_cp_in_ready,
  input  logic [127:0] lnk3_cp_in_hdr,
  output logic         lnk3_cp_in_credit,
  output logic         lnk3_rq_out_valid,
  output logic [127:0] lnk3_rq_out_hdr,
  input  logic         lnk3_rq_out_credit,
  output logic         lnk3_cp_out_valid,
  output logic [127:0] lnk3_cp_out_hdr,
  input  logic         lnk3_cp_out_credit,
  output logic         pb3_rq_rel_valid,
  output logic [15:0]  pb3_rq_rel_handle,
  output logic         pb3_cp_rel_valid,
  output logic [15:0]  pb3_cp_rel_handle,
  input  logic         lnk4_rq_in_valid,
  output logic         lnk4_rq_in_ready,
  input  logic [127:0] lnk4_rq_in_hdr,
  output logic         lnk4_rq_in_credit,
  input  logic         lnk4_cp_in_valid,
  output logic         lnk4_cp_in_ready,
  input  logic [127:0] lnk4_cp_in_hdr,
  output logic         lnk4_cp_in_credit,
  output logic         lnk4_rq_out_valid,
  output logic [127:0] lnk4_rq_out_hdr,
  input  logic         lnk4_rq_out_credit,
  output logic         lnk4_cp_out_valid,
  output logic [127:0] lnk4_cp_out_hdr,
  input  logic         lnk4_cp_out_credit,
  output logic         pb4_rq_rel_valid,
  output logic [15:0]  pb4_rq_rel_handle,
  output logic         pb4_cp_rel_valid,
  output logic [15:0]  pb4_cp_rel_handle,
  input  logic         lnk5_rq_in_valid,
  output logic         lnk5_rq_in_ready,
  input  logic [127:0] lnk5_rq_in_hdr,
  output logic         lnk5_rq_in_credit,
  input  logic         lnk5_cp_in_valid,
  output logic         lnk5_cp_in_ready,
  input  logic [127:0] lnk5_cp_in_hdr,
  output logic         lnk5_cp_in_credit,
  output logic         lnk5_rq_out_valid,
  output logic [127:0] lnk5_rq_out_hdr,
  input  logic         lnk5_rq_out_credit,
  output logic         lnk5_cp_out_valid,
  output logic [127:0] lnk5_cp_out_hdr,
  input  logic         lnk5_cp_out_credit,
  output logic         pb5_rq_rel_valid,
  output logic [15:0]  pb5_rq_rel_handle,
  output logic         pb5_cp_rel_valid,
  output logic [15:0]  pb5_cp_rel_handle,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [15:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [15:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  input  logic         clk_core,
  input  logic         clk_axil,
  input  logic         clk_ref,
  input  logic         rst_core_n,
  input  logic         rst_axil_n,
  input  logic         rst_ref_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic [PORTS:0] core_rst_n;
  logic core_up;
  logic axil_rst_n;
  logic ref_rst_n;

  logic [PORTS-1:0] rq_req_valid;
  logic [PORTS-1:0][PORTS-1:0] rq_req_dest;
  logic [PORTS-1:0] rq_gnt;
  logic [PORTS-1:0][HDR_W-1:0] rq_out_hdr;
  logic [PORTS-1:0] rq_in_valid;
  logic [PORTS-1:0][HDR_W-1:0] rq_in_hdr;
  logic [PORTS-1:0] rq_credit;
  logic [PORTS-1:0][PORTS-1:0] rq_grant;

  logic [PORTS-1:0] cp_req_valid;
  logic [PORTS-1:0][PORTS-1:0] cp_req_dest;
  logic [PORTS-1:0] cp_gnt;
  logic [PORTS-1:0][HDR_W-1:0] cp_out_hdr;
  logic [PORTS-1:0] cp_in_valid;
  logic [PORTS-1:0][HDR_W-1:0] cp_in_hdr;
  logic [PORTS-1:0][1:0] cp_credit;
  logic [PORTS-1:0] cp_req_local;
  logic [PORTS-1:0] cp_gnt_local;
  logic [PORTS-1:0][PORTS-1:0] cp_grant;

  logic [PORTS-1:0] fence_retire_valid;
  logic [PORTS-1:0][2:0] fence_retire_port;
  logic [PORTS-1:0][PORTS-1:0] fence_dec;
  logic [PORTS-1:0][PORTS-1:0] fence_busy;
  logic [PORTS-1:0] fence_drained;
  logic cto_tick;
  logic [15:0] cto_divider;

  logic register_request;
  logic register_write;
  logic [3:0] register_block;
  logic [7:0] register_word;
  logic [31:0] register_wdata;
  logic register_response;
  logic [31:0] register_rdata;
  logic [PORTS-1:0] cfg_sel_master;
  logic cfg_write_master;
  logic [7:0] cfg_addr_master;
  logic [31:0] cfg_wdata_master;
  logic [PORTS-1:0] cfg_sel;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [PORTS-1:0] cfg_ack;
  logic [PORTS-1:0][31:0] cfg_rdata;

  logic [PORTS:0][3:0] scan_chain;

  // Domain resets. The register interface watches the early copy of the
  // core reset, so that its ready signals fall before the core logic is
  // reset on an edge that the slower interface clock does not see.
  upr_reset_sync #(
    .COPIES (PORTS + 1)
  ) u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_early_n (core_up),
    .rst_n       (core_rst_n)
  );

  upr_reset_sync u_axil_reset (
    .clk         (clk_axil),
    .rst_async_n (rst_axil_n),
    .test_mode   (test_mode),
    .rst_early_n (),
    .rst_n       (axil_rst_n)
  );

  upr_reset_sync u_ref_reset (
    .clk         (clk_ref),
    .rst_async_n (rst_ref_n),
    .test_mode   (test_mode),
    .rst_early_n (),
    .rst_n       (ref_rst_n)
  );

  // Crossbars, one arbiter and one multiplexer per destination and channel
  for (genvar d = 0; d < PORTS; d++) begin : g_dest
    logic [PORTS-1:0] rq_request;
    logic [PORTS:0] cp_request;
    logic [PORTS:0] cp_grant_all;

    for (genvar s = 0; s < PORTS; s++) begin : g_source
      assign rq_request[s] = rq_req_valid[s] & rq_req_dest[s][d];
      assign cp_request[s] = cp_req_valid[s] & cp_req_dest[s][d];
    end

    assign cp_request[PORTS] = cp_req_local[d];

    upr_xbar_arbiter #(
      .REQUESTERS (PORTS),
      .CREDIT_W   (1)
    ) u_rq_arbiter (
      .clk     (clk_core),
      .rst_n   (core_rst_n[d]),
      .request (rq_request),
      .credit  (rq_credit[d]),
      .grant   (rq_grant[d])
    );

    upr_xbar_mux u_rq_mux (
      .clk        (clk_core),
      .rst_n      (core_rst_n[d]),
      .grant      (rq_grant[d]),
      .source_hdr (rq_out_hdr),
      .dest_valid (rq_in_valid[d]),
      .dest_hdr   (rq_in_hdr[d])
    );

    upr_xbar_arbiter #(
      .REQUESTERS (PORTS + 1),
      .CREDIT_W   (2)
    ) u_cp_arbiter (
      .clk     (clk_core),
      .rst_n   (core_rst_n[d]),
      .request (cp_request),
      .credit  (cp_credit[d]),
      .grant   (cp_grant_all)
    );

    assign cp_grant[d] = cp_grant_all[PORTS-1:0];
    assign cp_gnt_local[d] = cp_grant_all[PORTS];

    upr_xbar_mux u_cp_mux (
      .clk        (clk_core),
      .rst_n      (core_rst_n[d]),
      .grant      (cp_grant[d]),
      .source_hdr (cp_out_hdr),
      .dest_valid (cp_in_valid[d]),
      .dest_hdr   (cp_in_hdr[d])
    );
  end

  // Return each source the grant of any destination
  for (genvar s = 0; s < PORTS; s++) begin : g_grant
    logic [PORTS-1:0] rq_by_dest;
    logic [PORTS-1:0] cp_by_dest;

    for (genvar d = 0; d < PORTS; d++) begin : g_by_dest
      assign rq_by_dest[d] = rq_grant[d][s];
      assign cp_by_dest[d] = cp_grant[d][s];
    end

    assign rq_gnt[s] = |rq_by_dest;
    assign cp_gnt[s] = |cp_by_dest;
  end

  // Fence drain
  upr_fence_aggregate u_fence (
    .clk          (clk_core),
    .rst_n        (core_rst_n[PORTS]),
    .busy         (fence_busy),
    .retire_valid (fence_retire_valid),
    .retire_port  (fence_retire_port),
    .drained      (fence_drained),
    .decrement    (fence_dec)
  );

  // Completion-timeout tick
  upr_cto_tick u_cto_tick (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n[PORTS]),
    .clk_ref    (clk_ref),
    .rst_ref_n  (ref_rst_n),
    .scan_en    (scan_en),
    .divider    (cto_divider),
    .tick       (cto_tick)
  );

  // Registers
  upr_axil_slave u_axil (
    .clk            (clk_axil),
    .rst_n          (axil_rst_n),
    .scan_en        (scan_en),
    .core_up        (core_up),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .request        (register_request),
    .request_write  (register_write),
    .request_block  (register_block),
    .request_word   (register_word),
    .request_wdata  (register_wdata),
    .response       (register_response),
    .response_rdata (register_rdata)
  );

  upr_reg_master u_reg_master (
    .clk            (clk_core),
    .rst_n          (core_rst_n[PORTS]),
    .scan_en        (scan_en),
    .request        (register_request),
    .request_write  (register_write),
    .request_block  (register_block),
    .request_word   (register_word),
    .request_wdata  (register_wdata),
    .response       (register_response),
    .response_rdata (register_rdata),
    .cto_divider    (cto_divider),
    .cfg_sel        (cfg_sel_master),
    .cfg_write      (cfg_write_master),
    .cfg_addr       (cfg_addr_master),
    .cfg_wdata      (cfg_wdata_master),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

  // Register the configuration bus once in the spine. The register block sits
  // at the west end, and a single cycle did not cover the wire to the far slices.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n[PORTS]) begin
      cfg_sel <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_sel <= cfg_sel_master;
      cfg_write <= cfg_write_master;
      cfg_addr <= cfg_addr_master;
      cfg_wdata <= cfg_wdata_master;
    end
  end

  // Scan chains run through the slices in port order
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[PORTS];


  upr_slice u_slice0 (
    .clk_core           (clk_core),
    .rst_n              (core_rst_n[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_chain[0]),
    .scan_out           (scan_chain[1]),
    .lnk_rq_in_valid    (lnk0_rq_in_valid),
    .lnk_rq_in_ready    (lnk0_rq_in_ready),
    .lnk_rq_in_hdr      (lnk0_rq_in_hdr),
    .lnk_rq_in_credit   (lnk0_rq_in_credit),
    .lnk_cp_in_valid    (lnk0_cp_in_valid),
    .lnk_cp_in_ready    (lnk0_cp_in_ready),
    .lnk_cp_in_hdr      (lnk0_cp_in_hdr),
    .lnk_cp_in_credit   (lnk0_cp_in_credit),
    .lnk_rq_out_valid   (lnk0_rq_out_valid),
    .lnk_rq_out_hdr     (lnk0_rq_out_hdr),
    .lnk_rq_out_credit  (lnk0_rq_out_credit),
    .lnk_cp_out_valid   (lnk0_cp_out_valid),
    .lnk_cp_out_hdr     (lnk0_cp_out_hdr),
    .lnk_cp_out_credit  (lnk0_cp_out_credit),
    .xrq_req_valid      (rq_req_valid[0]),
    .xrq_req_dest       (rq_req_dest[0]),
    .xrq_gnt            (rq_gnt[0]),
    .xrq_out_hdr        (rq_out_hdr[0]),
    .xrq_in_valid       (rq_in_valid[0]),
    .xrq_in_hdr         (rq_in_hdr[0]),
    .xrq_credit         (rq_credit[0]),
    .xcp_req_valid      (cp_req_valid[0]),
    .xcp_req_dest       (cp_req_dest[0]),
    .xcp_gnt            (cp_gnt[0]),
    .xcp_out_hdr        (cp_out_hdr[0]),
    .xcp_in_valid       (cp_in_valid[0]),
    .xcp_in_hdr         (cp_in_hdr[0]),
    .xcp_credit         (cp_credit[0]),
    .xcp_req_local      (cp_req_local[0]),
    .xcp_gnt_local      (cp_gnt_local[0]),
    .fence_retire_valid (fence_retire_valid[0]),
    .fence_retire_port  (fence_retire_port[0]),
    .fence_dec          (fence_dec[0]),
    .fence_busy         (fence_busy[0]),
    .fence_drained      (fence_drained[0]),
    .cto_tick           (cto_tick),
    .cfg_sel            (cfg_sel[0]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack[0]),
    .cfg_rdata          (cfg_rdata[0]),
    .cfg_port_id        (3'd0),
    .pb_rq_rel_valid    (pb0_rq_rel_valid),
    .pb_rq_rel_handle   (pb0_rq_rel_handle),
    .pb_cp_rel_valid    (pb0_cp_rel_valid),
    .pb_cp_rel_handle   (pb0_cp_rel_handle)
  );

  upr_slice u_slice1 (
    .clk_core           (clk_core),
    .rst_n              (core_rst_n[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_chain[1]),
    .scan_out           (scan_chain[2]),
    .lnk_rq_in_valid    (lnk1_rq_in_valid),
    .lnk_rq_in_ready    (lnk1_rq_in_ready),
    .lnk_rq_in_hdr      (lnk1_rq_in_hdr),
    .lnk_rq_in_credit   (lnk1_rq_in_credit),
    .lnk_cp_in_valid    (lnk1_cp_in_valid),
    .lnk_cp_in_ready    (lnk1_cp_in_ready),
    .lnk_cp_in_hdr      (lnk1_cp_in_hdr),
    .lnk_cp_in_credit   (lnk1_cp_in_credit),
    .lnk_rq_out_valid   (lnk1_rq_out_valid),
    .lnk_rq_out_hdr     (lnk1_rq_out_hdr),
    .lnk_rq_out_credit  (lnk1_rq_out_credit),
    .lnk_cp_out_valid   (lnk1_cp_out_valid),
    .lnk_cp_out_hdr     (lnk1_cp_out_hdr),
    .lnk_cp_out_credit  (lnk1_cp_out_credit),
    .xrq_req_valid      (rq_req_valid[1]),
    .xrq_req_dest       (rq_req_dest[1]),
    .xrq_gnt            (rq_gnt[1]),
    .xrq_out_hdr        (rq_out_hdr[1]),
    .xrq_in_valid       (rq_in_valid[1]),
    .xrq_in_hdr         (rq_in_hdr[1]),
    .xrq_credit         (rq_credit[1]),
    .xcp_req_valid      (cp_req_valid[1]),
    .xcp_req_dest       (cp_req_dest[1]),
    .xcp_gnt            (cp_gnt[1]),
    .xcp_out_hdr        (cp_out_hdr[1]),
    .xcp_in_valid       (cp_in_valid[1]),
    .xcp_in_hdr         (cp_in_hdr[1]),
    .xcp_credit         (cp_credit[1]),
    .xcp_req_local      (cp_req_local[1]),
    .xcp_gnt_local      (cp_gnt_local[1]),
    .fence_retire_valid (fence_retire_valid[1]),
    .fence_retire_port  (fence_retire_port[1]),
    .fence_dec          (fence_dec[1]),
    .fence_busy         (fence_busy[1]),
    .fence_drained      (fence_drained[1]),
    .cto_tick           (cto_tick),
    .cfg_sel            (cfg_sel[1]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack[1]),
    .cfg_rdata          (cfg_rdata[1]),
    .cfg_port_id        (3'd1),
    .pb_rq_rel_valid    (pb1_rq_rel_valid),
    .pb_rq_rel_handle   (pb1_rq_rel_handle),
    .pb_cp_rel_valid    (pb1_cp_rel_valid),
    .pb_cp_rel_handle   (pb1_cp_rel_handle)
  );

  upr_slice u_slice2 (
    .clk_core           (clk_core),
    .rst_n              (core_rst_n[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_chain[2]),
    .scan_out           (scan_chain[3]),
    .lnk_rq_in_valid    (lnk2_rq_in_valid),
    .lnk_rq_in_ready    (lnk2_rq_in_ready),
    .lnk_rq_in_hdr      (lnk2_rq_in_hdr),
    .lnk_rq_in_credit   (lnk2_rq_in_credit),
    .lnk_cp_in_valid    (lnk2_cp_in_valid),
    .lnk_cp_in_ready    (lnk2_cp_in_ready),
    .lnk_cp_in_hdr      (lnk2_cp_in_hdr),
    .lnk_cp_in_credit   (lnk2_cp_in_credit),
    .lnk_rq_out_valid   (lnk2_rq_out_valid),
    .lnk_rq_out_hdr     (lnk2_rq_out_hdr),
    .lnk_rq_out_credit  (lnk2_rq_out_credit),
    .lnk_cp_out_valid   (lnk2_cp_out_valid),
    .lnk_cp_out_hdr     (lnk2_cp_out_hdr),
    .lnk_cp_out_credit  (lnk2_cp_out_credit),
    .xrq_req_valid      (rq_req_valid[2]),
    .xrq_req_dest       (rq_req_dest[2]),
    .xrq_gnt            (rq_gnt[2]),
    .xrq_out_hdr        (rq_out_hdr[2]),
    .xrq_in_valid       (rq_in_valid[2]),
    .xrq_in_hdr         (rq_in_hdr[2]),
    .xrq_credit         (rq_credit[2]),
    .xcp_req_valid      (cp_req_valid[2]),
    .xcp_req_dest       (cp_req_dest[2]),
    .xcp_gnt            (cp_gnt[2]),
    .xcp_out_hdr        (cp_out_hdr[2]),
    .xcp_in_valid       (cp_in_valid[2]),
    .xcp_in_hdr         (cp_in_hdr[2]),
    .xcp_credit         (cp_credit[2]),
    .xcp_req_local      (cp_req_local[2]),
    .xcp_gnt_local      (cp_gnt_local[2]),
    .fence_retire_valid (fence_retire_valid[2]),
    .fence_retire_port  (fence_retire_port[2]),
    .fence_dec          (fence_dec[2]),
    .fence_busy         (fence_busy[2]),
    .fence_drained      (fence_drained[2]),
    .cto_tick           (cto_tick),
    .cfg_sel            (cfg_sel[2]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack[2]),
    .cfg_rdata          (cfg_rdata[2]),
    .cfg_port_id        (3'd2),
    .pb_rq_rel_valid    (pb2_rq_rel_valid),
    .pb_rq_rel_handle   (pb2_rq_rel_handle),
    .pb_cp_rel_valid    (pb2_cp_rel_valid),
    .pb_cp_rel_handle   (pb2_cp_rel_handle)
  );

  upr_slice u_slice3 (
    .clk_core           (clk_core),
    .rst_n              (core_rst_n[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_chain[3]),
    .scan_out           (scan_chain[4]),
    .lnk_rq_in_valid    (lnk3_rq_in_valid),
    .lnk_rq_in_ready    (lnk3_rq_in_ready),
    .lnk_rq_in_hdr      (lnk3_rq_in_hdr),
    .lnk_rq_in_credit   (lnk3_rq_in_credit),
    .lnk_cp_in_valid    (lnk3_cp_in_valid),
    .lnk_cp_in_ready    (lnk3_cp_in_ready),
    .lnk_cp_in_hdr      (lnk3_cp_in_hdr),
    .lnk_cp_in_credit   (lnk3_cp_in_credit),
    .lnk_rq_out_valid   (lnk3_rq_out_valid),
    .lnk_rq_out_hdr     (lnk3_rq_out_hdr),
    .lnk_rq_out_credit  (lnk3_rq_out_credit),
    .lnk_cp_out_valid   (lnk3_cp_out_valid),
    .lnk_cp_out_hdr     (lnk3_cp_out_hdr),
    .lnk_cp_out_credit  (lnk3_cp_out_credit),
    .xrq_req_valid      (rq_req_valid[3]),
    .xrq_req_dest       (rq_req_dest[3]),
    .xrq_gnt            (rq_gnt[3]),
    .xrq_out_hdr        (rq_out_hdr[3]),
    .xrq_in_valid       (rq_in_valid[3]),
    .xrq_in_hdr         (rq_in_hdr[3]),
    .xrq_credit         (rq_credit[3]),
    .xcp_req_valid      (cp_req_valid[3]),
    .xcp_req_dest       (cp_req_dest[3]),
    .xcp_gnt            (cp_gnt[3]),
    .xcp_out_hdr        (cp_out_hdr[3]),
    .xcp_in_valid       (cp_in_valid[3]),
    .xcp_in_hdr         (cp_in_hdr[3]),
    .xcp_credit         (cp_credit[3]),
    .xcp_req_local      (cp_req_local[3]),
    .xcp_gnt_local      (cp_gnt_local[3]),
    .fence_retire_valid (fence_retire_valid[3]),
    .fence_retire_port  (fence_retire_port[3]),
    .fence_dec          (fence_dec[3]),
    .fence_busy         (fence_busy[3]),
    .fence_drained      (fence_drained[3]),
    .cto_tick           (cto_tick),
    .cfg_sel            (cfg_sel[3]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack[3]),
    .cfg_rdata          (cfg_rdata[3]),
    .cfg_port_id        (3'd3),
    .pb_rq_rel_valid    (pb3_rq_rel_valid),
    .pb_rq_rel_handle   (pb3_rq_rel_handle),
    .pb_cp_rel_valid    (pb3_cp_rel_valid),
    .pb_cp_rel_handle   (pb3_cp_rel_handle)
  );

  upr_slice u_slice4 (
    .clk_core           (clk_core),
    .rst_n              (core_rst_n[4]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_chain[4]),
    .scan_out           (scan_chain[5]),
    .lnk_rq_in_valid    (lnk4_rq_in_valid),
    .lnk_rq_in_ready    (lnk4_rq_in_ready),
    .lnk_rq_in_hdr      (lnk4_rq_in_hdr),
    .lnk_rq_in_credit   (lnk4_rq_in_credit),
    .lnk_cp_in_valid    (lnk4_cp_in_valid),
    .lnk_cp_in_ready    (lnk4_cp_in_ready),
    .lnk_cp_in_hdr      (lnk4_cp_in_hdr),
    .lnk_cp_in_credit   (lnk4_cp_in_credit),
    .lnk_rq_out_valid   (lnk4_rq_out_valid),
    .lnk_rq_out_hdr     (lnk4_rq_out_hdr),
    .lnk_rq_out_credit  (lnk4_rq_out_credit),
    .lnk_cp_out_valid   (lnk4_cp_out_valid),
    .lnk_cp_out_hdr     (lnk4_cp_out_hdr),
    .lnk_cp_out_credit  (lnk4_cp_out_credit),
    .xrq_req_valid      (rq_req_valid[4]),
    .xrq_req_dest       (rq_req_dest[4]),
    .xrq_gnt            (rq_gnt[4]),
    .xrq_out_hdr        (rq_out_hdr[4]),
    .xrq_in_valid       (rq_in_valid[4]),
    .xrq_in_hdr         (rq_in_hdr[4]),
    .xrq_credit         (rq_credit[4]),
    .xcp_req_valid      (cp_req_valid[4]),
    .xcp_req_dest       (cp_req_dest[4]),
    .xcp_gnt            (cp_gnt[4]),
    .xcp_out_hdr        (cp_out_hdr[4]),
    .xcp_in_valid       (cp_in_valid[4]),
    .xcp_in_hdr         (cp_in_hdr[4]),
    .xcp_credit         (cp_credit[4]),
    .xcp_req_local      (cp_req_local[4]),
    .xcp_gnt_local      (cp_gnt_local[4]),
    .fence_retire_valid (fence_retire_valid[4]),
    .fence_retire_port  (fence_retire_port[4]),
    .fence_dec          (fence_dec[4]),
    .fence_busy         (fence_busy[4]),
    .fence_drained      (fence_drained[4]),
    .cto_tick           (cto_tick),
    .cfg_sel            (cfg_sel[4]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack[4]),
    .cfg_rdata          (cfg_rdata[4]),
    .cfg_port_id        (3'd4),
    .pb_rq_rel_valid    (pb4_rq_rel_valid),
    .pb_rq_rel_handle   (pb4_rq_rel_handle),
    .pb_cp_rel_valid    (pb4_cp_rel_valid),
    .pb_cp_rel_handle   (pb4_cp_rel_handle)
  );

  upr_slice u_slice5 (
    .clk_core           (clk_core),
    .rst_n              (core_rst_n[5]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_chain[5]),
    .scan_out           (scan_chain[6]),
    .lnk_rq_in_valid    (lnk5_rq_in_valid),
    .lnk_rq_in_ready    (lnk5_rq_in_ready),
    .lnk_rq_in_hdr      (lnk5_rq_in_hdr),
    .lnk_rq_in_credit   (lnk5_rq_in_credit),
    .lnk_cp_in_valid    (lnk5_cp_in_valid),
    .lnk_cp_in_ready    (lnk5_cp_in_ready),
    .lnk_cp_in_hdr      (lnk5_cp_in_hdr),
    .lnk_cp_in_credit   (lnk5_cp_in_credit),
    .lnk_rq_out_valid   (lnk5_rq_out_valid),
    .lnk_rq_out_hdr     (lnk5_rq_out_hdr),
    .lnk_rq_out_credit  (lnk5_rq_out_credit),
    .lnk_cp_out_valid   (lnk5_cp_out_valid),
    .lnk_cp_out_hdr     (lnk5_cp_out_hdr),
    .lnk_cp_out_credit  (lnk5_cp_out_credit),
    .xrq_req_valid      (rq_req_valid[5]),
    .xrq_req_dest       (rq_req_dest[5]),
    .xrq_gnt            (rq_gnt[5]),
    .xrq_out_hdr        (rq_out_hdr[5]),
    .xrq_in_valid       (rq_in_valid[5]),
    .xrq_in_hdr         (rq_in_hdr[5]),
    .xrq_credit         (rq_credit[5]),
    .xcp_req_valid      (cp_req_valid[5]),
    .xcp_req_dest       (cp_req_dest[5]),
    .xcp_gnt            (cp_gnt[5]),
    .xcp_out_hdr        (cp_out_hdr[5]),
    .xcp_in_valid       (cp_in_valid[5]),
    .xcp_in_hdr         (cp_in_hdr[5]),
    .xcp_credit         (cp_credit[5]),
    .xcp_req_local      (cp_req_local[5]),
    .xcp_gnt_local      (cp_gnt_local[5]),
    .fence_retire_valid (fence_retire_valid[5]),
    .fence_retire_port  (fence_retire_port[5]),
    .fence_dec          (fence_dec[5]),
    .fence_busy         (fence_busy[5]),
    .fence_drained      (fence_drained[5]),
    .cto_tick           (cto_tick),
    .cfg_sel            (cfg_sel[5]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack[5]),
    .cfg_rdata          (cfg_rdata[5]),
    .cfg_port_id        (3'd5),
    .pb_rq_rel_valid    (pb5_rq_rel_valid),
    .pb_rq_rel_handle   (pb5_rq_rel_handle),
    .pb_cp_rel_valid    (pb5_cp_rel_valid),
    .pb_cp_rel_handle   (pb5_cp_rel_handle)
  );

  // Spare cells for metal-only changes, placed by the layout flow
  for (genvar group = 0; group < TOP_SPARE_GROUPS; group++) begin : g_spare
    upr_spare_group spare (
      .clk (clk_core)
    );
  end

  for (genvar group = 0; group < TOP_AXIL_SPARE_GROUPS; group++) begin : g_spare_axil
    upr_spare_group spare (
      .clk (clk_axil)
    );
  end

endmodule
