// Slice register bank

module upr_slice_registers
  import upr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  cfg_sel,
  input  logic                  cfg_write,
  input  logic [7:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  input  logic [8:0]            tags_in_use,
  input  logic                  ur_event,
  input  logic                  cpl_drop_event,
  input  logic                  src_drop_event,
  input  logic                  timeout_event,

  output logic [35:0]           range_base [HDM_RANGES],
  output logic [35:0]           range_limit [HDM_RANGES],
  output logic [2:0]            range_ways [HDM_RANGES],
  output logic [2:0]            range_granularity [HDM_RANGES],
  output logic [23:0]           range_targets [HDM_RANGES],
  output logic [HDM_RANGES-1:0] commit_request,
  output logic [HDM_RANGES-1:0] uncommit_request,
  input  logic [HDM_RANGES-1:0] committed,
  input  logic [HDM_RANGES-1:0] commit_pending
);

  localparam logic [7:0] WORD_TAGS_IN_USE = 8'(SREG_TAGS_IN_USE >> 2);
  localparam logic [7:0] WORD_UR_COUNT = 8'(SREG_UR_COUNT >> 2);
  localparam logic [7:0] WORD_CPL_DROP_COUNT = 8'(SREG_CPL_DROP_COUNT >> 2);
  localparam logic [7:0] WORD_SRC_DROP_COUNT = 8'(SREG_SRC_DROP_COUNT >> 2);
  localparam logic [7:0] WORD_TIMEOUT_COUNT = 8'(SREG_TIMEOUT_COUNT >> 2);
  localparam logic [7:0] WORD_RANGE_BASE = 8'(SREG_RANGE_BASE >> 2);
  localparam int RANGE_WORDS = RANGE_STRIDE / 4;

  logic        select_q;
  logic        select_last;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] data_q;
  logic        access;
  logic        write_access;
  logic [31:0] read_data;

  logic [31:0] ur_count;
  logic [31:0] cpl_drop_count;
  logic [31:0] src_drop_count;
  logic [31:0] timeout_count;

  logic [HDM_RANGES-1:0] base_low_write;
  logic [HDM_RANGES-1:0] base_high_write;
  logic [HDM_RANGES-1:0] limit_low_write;
  logic [HDM_RANGES-1:0] limit_high_write;
  logic [HDM_RANGES-1:0] control_write;
  logic [HDM_RANGES-1:0] targets_write;

  // Register the bus at the slice edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_q <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_q <= cfg_sel;
      select_last <= select_q;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= cfg_write;
    address_q <= cfg_addr;
    data_q <= cfg_wdata;
  end

  // Start one access on the rising edge of the select
  assign access = select_q && !select_last;
  assign write_access = access && write_q;

  // Event counters
  upr_event_counter ur_counter (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .increment (ur_event),
    .clear     (write_access && (address_q == WORD_UR_COUNT)),
    .count     (ur_count)
  );

  upr_event_counter cpl_drop_counter (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .increment (cpl_drop_event),
    .clear     (write_access && (address_q == WORD_CPL_DROP_COUNT)),
    .count     (cpl_drop_count)
  );

  upr_event_counter src_drop_counter (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .increment (src_drop_event),
    .clear     (write_access && (address_q == WORD_SRC_DROP_COUNT)),
    .count     (src_drop_count)
  );

  upr_event_counter timeout_counter (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .increment (timeout_event),
    .clear     (write_access && (address_q == WORD_TIMEOUT_COUNT)),
    .count     (timeout_count)
  );

  // Range registers
  for (genvar range = 0; range < HDM_RANGES; range++) begin : g_range
    localparam logic [7:0] FIRST = WORD_RANGE_BASE + 8'(range * RANGE_WORDS);

    logic        base_high_clk;
    logic        limit_high_clk;
    logic        targets_clk;
    logic [3:0]  base_low;
    logic [31:0] base_high;
    logic [3:0]  limit_low;
    logic [31:0] limit_high;
    logic [2:0]  ways;
    logic [2:0]  granularity;
    logic [23:0] targets;

    assign base_low_write[range] = write_access && (address_q == FIRST);
    assign base_high_write[range] = write_access && (address_q == FIRST + 8'd1);
    assign limit_low_write[range] = write_access && (address_q == FIRST + 8'd2);
    assign limit_high_write[range] = write_access && (address_q == FIRST + 8'd3);
    assign control_write[range] = write_access && (address_q == FIRST + 8'd4);
    assign targets_write[range] = write_access && (address_q == FIRST + 8'd5);

    upr_clock_gate base_high_gate (
      .clk         (clk),
      .enable      (base_high_write[range] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (base_high_clk)
    );

    upr_clock_gate limit_high_gate (
      .clk         (clk),
      .enable      (limit_high_write[range] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (limit_high_clk)
    );

    upr_clock_gate targets_gate (
      .clk         (clk),
      .enable      (targets_write[range] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (targets_clk)
    );

    always_ff @(posedge base_high_clk) begin
      if (!reset_n) begin
        base_high <= 32'd0;
      end else begin
        base_high <= data_q;
      end
    end

    always_ff @(posedge limit_high_clk) begin
      if (!reset_n) begin
        limit_high <= 32'd0;
      end else begin
        limit_high <= data_q;
      end
    end

    always_ff @(posedge targets_clk) begin
      if (!reset_n) begin
        targets <= 24'd0;
      end else begin
        targets <= data_q[23:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        base_low <= 4'd0;
        limit_low <= 4'd0;
        ways <= 3'd0;
        granularity <= 3'd0;
      end else begin
        if (base_low_write[range]) begin
          base_low <= data_q[31:28];
        end
        if (limit_low_write[range]) begin
          limit_low <= data_q[31:28];
        end
        if (control_write[range]) begin
          ways <= data_q[2:0];
          granularity <= data_q[6:4];
        end
      end
    end

    assign range_base[range] = {base_high, base_low};
    assign range_limit[range] = {limit_high, limit_low};
    assign range_ways[range] = ways;
    assign range_granularity[range] = granularity;
    assign range_targets[range] = targets;
    assign commit_request[range] = control_write[range] && data_q[16];
    assign uncommit_request[range] = control_write[range] && data_q[17];
  end

  // Read multiplexer
  always_comb begin
    read_data = 32'd0;
    case (address_q)
      WORD_TAGS_IN_USE: read_data = {23'd0, tags_in_use};
      WORD_UR_COUNT: read_data = ur_count;
      WORD_CPL_DROP_COUNT: read_data = cpl_drop_count;
      WORD_SRC_DROP_COUNT: read_data = src_drop_count;
      WORD_TIMEOUT_COUNT: read_data = timeout_count;
      default: read_data = 32'd0;
    endcase
    for (int range = 0; range < HDM_RANGES; range++) begin
      logic [7:0] first;
      first = WORD_RANGE_BASE + 8'(range * RANGE_WORDS);
      if (address_q == first) begin
        read_data = {range_base[range][3:0], 28'd0};
      end
      if (address_q == first + 8'd1) begin
        read_data = range_base[range][35:4];
      end
      if (address_q == first + 8'd2) begin
        read_data = {range_limit[range][3:0], 28'd0};
      end
      if (address_q == first + 8'd3) begin
        read_data = range_limit[range][35:4];
      end
      if (address_q == first + 8'd4) begin
        read_data = {6'd0, commit_pending[range], committed[range], 8'd0, 8'd0,
                     1'b0, range_granularity[range], 1'b0, range_ways[range]};
      end
      if (address_q == first + 8'd5) begin
        read_data = {8'd0, range_targets[range]};
      end
    end
  end

  // Answer after a fixed latency
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= access;
      if (access) begin
        cfg_rdata <= write_q ? 32'd0 : read_data;
      end
    end
  end

endmodule
