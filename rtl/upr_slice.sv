// Router slice

module upr_slice
  import upr_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  input  logic                lnk_rq_in_valid,
  output logic                lnk_rq_in_ready,
  input  logic [HDR_W-1:0]    lnk_rq_in_hdr,
  output logic                lnk_rq_in_credit,

  input  logic                lnk_cp_in_valid,
  output logic                lnk_cp_in_ready,
  input  logic [HDR_W-1:0]    lnk_cp_in_hdr,
  output logic                lnk_cp_in_credit,

  output logic                lnk_rq_out_valid,
  output logic [HDR_W-1:0]    lnk_rq_out_hdr,
  input  logic                lnk_rq_out_credit,

  output logic                lnk_cp_out_valid,
  output logic [HDR_W-1:0]    lnk_cp_out_hdr,
  input  logic                lnk_cp_out_credit,

  output logic                xrq_req_valid,
  output logic [PORTS-1:0]    xrq_req_dest,
  input  logic                xrq_gnt,
  output logic [HDR_W-1:0]    xrq_out_hdr,
  input  logic                xrq_in_valid,
  input  logic [HDR_W-1:0]    xrq_in_hdr,
  output logic                xrq_credit,

  output logic                xcp_req_valid,
  output logic [PORTS-1:0]    xcp_req_dest,
  input  logic                xcp_gnt,
  output logic [HDR_W-1:0]    xcp_out_hdr,
  input  logic                xcp_in_valid,
  input  logic [HDR_W-1:0]    xcp_in_hdr,
  output logic                xcp_req_local,
  input  logic                xcp_gnt_local,
  output logic [1:0]          xcp_credit,

  output logic                fence_retire_valid,
  output logic [2:0]          fence_retire_port,
  input  logic [PORTS-1:0]    fence_dec,
  output logic [PORTS-1:0]    fence_busy,
  input  logic                fence_drained,

  input  logic                cto_tick,

  input  logic                cfg_sel,
  input  logic                cfg_write,
  input  logic [7:0]          cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,
  input  logic [2:0]          cfg_port_id,

  output logic                pb_rq_rel_valid,
  output logic [HANDLE_W-1:0] pb_rq_rel_handle,
  output logic                pb_cp_rel_valid,
  output logic [HANDLE_W-1:0] pb_cp_rel_handle
);

  logic                  reset_n;
  logic                  tick;
  logic [PORTS-1:0]      retire_in;
  logic                  drained;
  logic [2:0]            port_id;

  // Request queue and decode
  logic                  request_head_valid;
  logic [HDR_W-1:0]      request_head_hdr;
  logic                  request_head_take;
  logic [35:0]           range_base [HDM_RANGES];
  logic [35:0]           range_limit [HDM_RANGES];
  logic [2:0]            range_ways [HDM_RANGES];
  logic [2:0]            range_granularity [HDM_RANGES];
  logic [23:0]           range_targets [HDM_RANGES];
  logic [HDM_RANGES-1:0] commit_request;
  logic [HDM_RANGES-1:0] uncommit_request;
  logic [HDM_RANGES-1:0] committed;
  logic [HDM_RANGES-1:0] commit_pending;
  logic                  decoded_valid;
  logic [HDR_W-1:0]      decoded_hdr;
  logic                  decoded_fence;
  logic                  decoded_miss;
  logic [2:0]            decoded_target;
  logic                  decoded_take;

  // Tags
  logic                  alloc_ready;
  logic                  alloc_take;
  logic [7:0]            alloc_index;
  logic [1:0]            alloc_generation;
  logic                  table_write;
  logic [63:0]           table_write_entry;
  logic                  check_valid;
  logic [7:0]            check_index;
  logic [1:0]            check_generation;
  logic                  check_timeout;
  logic                  check_own;
  logic                  check_pass;
  logic                  check_sent;
  logic                  table_read_enable;
  logic [7:0]            table_read_index;
  logic [63:0]           table_read_entry;
  logic                  sent_valid;
  logic [7:0]            sent_index;
  logic                  timeout_valid;
  logic                  timeout_hint;
  logic [7:0]            timeout_index;
  logic [1:0]            timeout_generation;
  logic                  timeout_take;
  logic [8:0]            tags_in_use;

  // Request source, fence and own completions
  logic                  request_slot_ready;
  logic                  request_slot_load;
  logic [HDR_W-1:0]      request_slot_hdr;
  logic                  request_source_idle;
  logic                  discard_release_valid;
  logic [HANDLE_W-1:0]   discard_release_handle;
  logic                  discard_release_ready;
  logic                  fence_load;
  logic                  fence_hold;
  logic                  fence_done_valid;
  logic [7:0]            fence_done_index;
  logic [1:0]            fence_done_generation;
  logic                  fence_done_take;
  logic                  miss_ready;
  logic                  miss_valid;
  logic                  own_release_valid;
  logic [HANDLE_W-1:0]   own_release_handle;
  logic                  ur_event;
  logic                  local_valid;
  logic [HDR_W-1:0]      local_hdr;
  logic                  local_checked;

  // Completion queue and source
  logic                  completion_head_valid;
  logic [HDR_W-1:0]      completion_head_hdr;
  logic                  completion_head_take;
  logic [2:0]            completion_source;
  logic                  completion_bad_source;
  logic                  completion_has_handle;
  logic                  completion_slot_ready;
  logic                  source_release_ready;
  logic                  src_drop_event;
  logic                  completion_sent_valid;
  logic [7:0]            completion_sent_index;
  logic                  completion_source_idle;
  logic                  completion_discard_valid;
  logic [HANDLE_W-1:0]   completion_discard_handle;

  // Egress
  logic                  write_sent_valid;
  logic [2:0]            write_sent_source;
  logic                  drop_valid;
  logic                  drop_release_valid;
  logic [HANDLE_W-1:0]   drop_release_handle;

  // Scan chains are stitched in layout
  assign scan_out = 4'd0;

  // Register the reset and the slow inputs
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
    port_id <= cfg_port_id;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      tick <= 1'b0;
      retire_in <= '0;
      drained <= 1'b0;
    end else begin
      tick <= cto_tick;
      retire_in <= fence_dec;
      drained <= fence_drained;
    end
  end

  // Request queue
  upr_header_queue request_queue (
    .clk          (clk_core),
    .reset_n      (reset_n),
    .reset_next_n (rst_n),
    .scan_en      (scan_en),
    .in_valid     (lnk_rq_in_valid),
    .in_ready     (lnk_rq_in_ready),
    .in_hdr       (lnk_rq_in_hdr),
    .credit       (lnk_rq_in_credit),
    .head_valid   (request_head_valid),
    .head_hdr     (request_head_hdr),
    .head_take    (request_head_take)
  );

  // Address decode
  upr_hdm_decoder decoder (
    .clk               (clk_core),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .range_base        (range_base),
    .range_limit       (range_limit),
    .range_ways        (range_ways),
    .range_granularity (range_granularity),
    .range_targets     (range_targets),
    .commit_request    (commit_request),
    .uncommit_request  (uncommit_request),
    .committed         (committed),
    .commit_pending    (commit_pending),
    .head_valid        (request_head_valid),
    .head_hdr          (request_head_hdr),
    .head_take         (request_head_take),
    .decoded_valid     (decoded_valid),
    .decoded_hdr       (decoded_hdr),
    .decoded_fence     (decoded_fence),
    .decoded_miss      (decoded_miss),
    .decoded_target    (decoded_target),
    .decoded_take      (decoded_take)
  );

  // Tag allocation and dispatch
  upr_request_dispatch dispatch (
    .decoded_valid       (decoded_valid),
    .decoded_hdr         (decoded_hdr),
    .decoded_fence       (decoded_fence),
    .decoded_miss        (decoded_miss),
    .decoded_target      (decoded_target),
    .decoded_take        (decoded_take),
    .port_id             (port_id),
    .fence_hold          (fence_hold),
    .alloc_ready         (alloc_ready),
    .alloc_index         (alloc_index),
    .alloc_generation    (alloc_generation),
    .alloc_take          (alloc_take),
    .table_write         (table_write),
    .table_entry         (table_write_entry),
    .slot_ready          (request_slot_ready),
    .slot_load           (request_slot_load),
    .slot_hdr            (request_slot_hdr),
    .fence_load          (fence_load),
    .miss_ready          (miss_ready),
    .miss_valid          (miss_valid),
    .own_release_valid  (own_release_valid),
    .own_release_handle (own_release_handle),
    .ur_event            (ur_event)
  );

  upr_tag_allocator tags (
    .clk                (clk_core),
    .reset_n            (reset_n),
    .alloc_ready        (alloc_ready),
    .alloc_take         (alloc_take),
    .alloc_index        (alloc_index),
    .alloc_generation   (alloc_generation),
    .tick               (tick),
    .check_valid        (check_valid),
    .check_index        (check_index),
    .check_generation   (check_generation),
    .check_timeout      (check_timeout),
    .check_own          (check_own),
    .check_pass         (check_pass),
    .check_sent         (check_sent),
    .sent_valid         (sent_valid),
    .sent_index         (sent_index),
    .timeout_valid      (timeout_valid),
    .timeout_hint       (timeout_hint),
    .timeout_index      (timeout_index),
    .timeout_generation (timeout_generation),
    .timeout_take       (timeout_take),
    .tags_in_use        (tags_in_use)
  );

  upr_tag_table tag_table (
    .clk          (clk_core),
    .write_enable (table_write),
    .write_index  (alloc_index),
    .write_entry  (table_write_entry),
    .read_enable  (table_read_enable),
    .read_index   (table_read_index),
    .read_entry   (table_read_entry)
  );

  // Request and send slots
  upr_crossbar_source #(.EXPIRY(1'b1)) request_source (
    .clk                    (clk_core),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .load_valid             (request_slot_load),
    .load_ready             (request_slot_ready),
    .load_hdr               (request_slot_hdr),
    .load_port              (decoded_target),
    .load_tag               (alloc_index),
    .tick                   (tick),
    .req_valid              (xrq_req_valid),
    .req_dest               (xrq_req_dest),
    .gnt                    (xrq_gnt),
    .out_hdr                (xrq_out_hdr),
    .sent_valid             (sent_valid),
    .sent_index             (sent_index),
    .idle                   (request_source_idle),
    .discard_release_valid  (discard_release_valid),
    .discard_release_handle (discard_release_handle),
    .discard_release_ready  (discard_release_ready)
  );

  // Fence hold
  upr_fence fence (
    .clk             (clk_core),
    .reset_n         (reset_n),
    .load            (fence_load),
    .load_index      (alloc_index),
    .load_generation (alloc_generation),
    .tick            (tick),
    .source_idle     (request_source_idle),
    .drained         (drained),
    .hold            (fence_hold),
    .done_valid      (fence_done_valid),
    .done_index      (fence_done_index),
    .done_generation (fence_done_generation),
    .done_take       (fence_done_take)
  );

  // Own completions
  upr_own_completion own_completion (
    .clk                (clk_core),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .port_id            (port_id),
    .timeout_valid      (timeout_valid),
    .timeout_hint       (timeout_hint),
    .timeout_index      (timeout_index),
    .timeout_generation (timeout_generation),
    .timeout_take       (timeout_take),
    .fence_valid        (fence_done_valid),
    .fence_index        (fence_done_index),
    .fence_generation   (fence_done_generation),
    .fence_take         (fence_done_take),
    .miss_valid         (miss_valid),
    .miss_class         (decoded_hdr[CLASS_LSB +: 2]),
    .miss_requester     (decoded_hdr[REQUESTER_LSB +: 16]),
    .miss_tag           (decoded_hdr[TAG_LSB +: TAG_W]),
    .miss_ready         (miss_ready),
    .req_local          (xcp_req_local),
    .gnt_local          (xcp_gnt_local),
    .local_valid        (local_valid),
    .local_hdr          (local_hdr),
    .local_checked      (local_checked)
  );

  // Completion queue
  upr_header_queue completion_queue (
    .clk          (clk_core),
    .reset_n      (reset_n),
    .reset_next_n (rst_n),
    .scan_en      (scan_en),
    .in_valid     (lnk_cp_in_valid),
    .in_ready     (lnk_cp_in_ready),
    .in_hdr       (lnk_cp_in_hdr),
    .credit       (lnk_cp_in_credit),
    .head_valid   (completion_head_valid),
    .head_hdr     (completion_head_hdr),
    .head_take    (completion_head_take)
  );

  // Route a completion by its source field, dropping sources 6 and 7
  assign completion_source = completion_head_hdr[TAG_LSB + FTAG_SOURCE_LSB +: 3];
  assign completion_bad_source = (completion_source > 3'(PORTS - 1));
  assign completion_has_handle = completion_head_hdr[HANDLE_VALID_BIT];
  assign completion_head_take = completion_head_valid
                             && (completion_bad_source ? (source_release_ready || !completion_has_handle)
                                                       : completion_slot_ready);
  assign src_drop_event = completion_head_take && completion_bad_source;

  upr_crossbar_source #(.EXPIRY(1'b0)) completion_source_slots (
    .clk                    (clk_core),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .load_valid             (completion_head_valid && !completion_bad_source),
    .load_ready             (completion_slot_ready),
    .load_hdr               (completion_head_hdr),
    .load_port              (completion_source),
    .load_tag               (8'd0),
    .tick                   (1'b0),
    .req_valid              (xcp_req_valid),
    .req_dest               (xcp_req_dest),
    .gnt                    (xcp_gnt),
    .out_hdr                (xcp_out_hdr),
    .sent_valid             (completion_sent_valid),
    .sent_index             (completion_sent_index),
    .idle                   (completion_source_idle),
    .discard_release_valid  (completion_discard_valid),
    .discard_release_handle (completion_discard_handle),
    .discard_release_ready  (1'b1)
  );

  // Request egress and write counters
  upr_request_egress request_egress (
    .clk               (clk_core),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .xrq_in_valid      (xrq_in_valid),
    .xrq_in_hdr        (xrq_in_hdr),
    .lnk_rq_out_valid  (lnk_rq_out_valid),
    .lnk_rq_out_hdr    (lnk_rq_out_hdr),
    .lnk_rq_out_credit (lnk_rq_out_credit),
    .xrq_credit        (xrq_credit),
    .write_sent_valid  (write_sent_valid),
    .write_sent_source (write_sent_source)
  );

  upr_write_counters write_counters (
    .clk               (clk_core),
    .reset_n           (reset_n),
    .write_sent_valid  (write_sent_valid),
    .write_sent_source (write_sent_source),
    .retire            (retire_in),
    .busy              (fence_busy)
  );

  // Completion egress with the tag check
  upr_completion_egress completion_egress (
    .clk                 (clk_core),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .xcp_in_valid        (xcp_in_valid),
    .xcp_in_hdr          (xcp_in_hdr),
    .local_valid         (local_valid),
    .local_hdr           (local_hdr),
    .local_checked       (local_checked),
    .check_valid         (check_valid),
    .check_index         (check_index),
    .check_generation    (check_generation),
    .check_timeout       (check_timeout),
    .check_own           (check_own),
    .check_pass          (check_pass),
    .check_sent          (check_sent),
    .table_read_enable   (table_read_enable),
    .table_read_index    (table_read_index),
    .table_entry         (table_read_entry),
    .lnk_cp_out_valid    (lnk_cp_out_valid),
    .lnk_cp_out_hdr      (lnk_cp_out_hdr),
    .lnk_cp_out_credit   (lnk_cp_out_credit),
    .xcp_credit          (xcp_credit),
    .retire_valid        (fence_retire_valid),
    .retire_port         (fence_retire_port),
    .drop_valid          (drop_valid),
    .drop_release_valid  (drop_release_valid),
    .drop_release_handle (drop_release_handle)
  );

  // Payload handle release
  upr_handle_release request_release (
    .clk            (clk_core),
    .reset_n        (reset_n),
    .first_valid    (own_release_valid),
    .first_handle   (own_release_handle),
    .second_valid   (discard_release_valid),
    .second_handle  (discard_release_handle),
    .second_ready   (discard_release_ready),
    .release_valid  (pb_rq_rel_valid),
    .release_handle (pb_rq_rel_handle)
  );

  upr_handle_release completion_release (
    .clk            (clk_core),
    .reset_n        (reset_n),
    .first_valid    (drop_release_valid),
    .first_handle   (drop_release_handle),
    .second_valid   (completion_head_valid && completion_bad_source && completion_has_handle),
    .second_handle  (completion_head_hdr[HANDLE_LSB +: HANDLE_W]),
    .second_ready   (source_release_ready),
    .release_valid  (pb_cp_rel_valid),
    .release_handle (pb_cp_rel_handle)
  );

  // Registers
  upr_slice_registers registers (
    .clk               (clk_core),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .cfg_sel           (cfg_sel),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .tags_in_use       (tags_in_use),
    .ur_event          (ur_event),
    .cpl_drop_event    (drop_valid),
    .src_drop_event    (src_drop_event),
    .timeout_event     (timeout_take),
    .range_base        (range_base),
    .range_limit       (range_limit),
    .range_ways        (range_ways),
    .range_granularity (range_granularity),
    .range_targets     (range_targets),
    .commit_request    (commit_request),
    .uncommit_request  (uncommit_request),
    .committed         (committed),
    .commit_pending    (commit_pending)
  );

  // Spare cells for metal-only changes, placed by the layout flow
  for (genvar group = 0; group < SLICE_SPARE_GROUPS; group++) begin : g_spare
    upr_spare_group spare (
      .clk (clk_core)
    );
  end

endmodule
