// HDM decoder

module upr_hdm_decoder
  import upr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic [35:0]           range_base [HDM_RANGES],
  input  logic [35:0]           range_limit [HDM_RANGES],
  input  logic [2:0]            range_ways [HDM_RANGES],
  input  logic [2:0]            range_granularity [HDM_RANGES],
  input  logic [23:0]           range_targets [HDM_RANGES],
  input  logic [HDM_RANGES-1:0] commit_request,
  input  logic [HDM_RANGES-1:0] uncommit_request,
  output logic [HDM_RANGES-1:0] committed,
  output logic [HDM_RANGES-1:0] commit_pending,

  input  logic                  head_valid,
  input  logic [HDR_W-1:0]      head_hdr,
  output logic                  head_take,

  output logic                  decoded_valid,
  output logic [HDR_W-1:0]      decoded_hdr,
  output logic                  decoded_fence,
  output logic                  decoded_miss,
  output logic [2:0]            decoded_target,
  input  logic                  decoded_take
);

  // Decode copy
  logic [35:0]           copy_base [HDM_RANGES];
  logic [35:0]           copy_limit [HDM_RANGES];
  logic [2:0]            copy_ways [HDM_RANGES];
  logic [2:0]            copy_granularity [HDM_RANGES];
  logic [23:0]           copy_targets [HDM_RANGES];
  logic [HDM_RANGES-1:0] commit_apply;
  logic [HDM_RANGES-1:0] copy_clk;

  // Decode 1
  logic                  stage1_valid;
  logic [HDR_W-1:0]      stage1_hdr;
  logic [HDM_RANGES-1:0] stage1_hit;
  logic [1:0]            stage1_residue;
  logic                  stage1_clk;
  logic                  stage1_advance;
  logic [HDM_RANGES-1:0] hit;
  logic [35:0]           head_window;
  logic [1:0]            high_residue;

  // Decode 2
  logic                  stage2_clk;
  logic [HDM_RANGES-1:0] first_hit;
  logic                  any_hit;
  logic [2:0]            ways;
  logic [2:0]            granularity;
  logic [23:0]           targets;
  logic [63:0]           address;
  logic [1:0]            residue [8];
  logic [2:0]            way_bits;
  logic [1:0]            way_residue;
  logic [1:0]            pair_residue;
  logic [2:0]            way;
  logic [2:0]            target;
  logic [3:0]            opcode;
  logic                  supported;

  // Load a copy once no request is in decode
  assign commit_apply = commit_pending & {HDM_RANGES{!stage1_valid && !decoded_valid}};

  for (genvar range = 0; range < HDM_RANGES; range++) begin : g_copy
    logic [35:0] base;
    logic [35:0] limit;
    logic [2:0]  ways_code;
    logic [2:0]  shift;
    logic [23:0] target_list;

    upr_clock_gate copy_gate (
      .clk         (clk),
      .enable      (commit_apply[range]),
      .test_enable (scan_en),
      .gated_clk   (copy_clk[range])
    );

    // Take ways 6 and 7 as 1, granularity 7 as 6
    always_ff @(posedge copy_clk[range]) begin
      base <= range_base[range];
      limit <= range_limit[range];
      ways_code <= (range_ways[range] > 3'd5) ? 3'd0 : range_ways[range];
      shift <= (range_granularity[range] == 3'd7) ? 3'd6 : range_granularity[range];
      target_list <= range_targets[range];
    end

    assign copy_base[range] = base;
    assign copy_limit[range] = limit;
    assign copy_ways[range] = ways_code;
    assign copy_granularity[range] = shift;
    assign copy_targets[range] = target_list;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        committed[range] <= 1'b0;
        commit_pending[range] <= 1'b0;
      end else if (uncommit_request[range]) begin
        committed[range] <= 1'b0;
        commit_pending[range] <= 1'b0;
      end else if (commit_request[range]) begin
        commit_pending[range] <= 1'b1;
      end else if (commit_apply[range]) begin
        committed[range] <= 1'b1;
        commit_pending[range] <= 1'b0;
      end
    end
  end

  // Hold the head while a commit waits
  assign stage1_advance = stage1_valid && (!decoded_valid || decoded_take);
  assign head_take = head_valid && (!stage1_valid || stage1_advance) && (commit_pending == '0);

  // Compare every committed range on the head
  assign head_window = head_hdr[127:92];

  for (genvar range = 0; range < HDM_RANGES; range++) begin : g_compare
    assign hit[range] = committed[range]
                     && (head_window >= copy_base[range])
                     && (head_window <= copy_limit[range]);
  end

  // Start the residue of the address above bit 15
  upr_mod3 #(.WIDTH(37)) high_mod3 (
    .value   (head_hdr[ADDRESS_LSB+51:ADDRESS_LSB+15]),
    .residue (high_residue)
  );

  upr_clock_gate stage1_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_hdr <= head_hdr;
    stage1_hit <= hit;
    stage1_residue <= high_residue;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= head_take || (stage1_valid && !stage1_advance);
    end
  end

  // Select the lowest hit range
  assign any_hit = (stage1_hit != '0);
  assign first_hit = stage1_hit & ~(stage1_hit - HDM_RANGES'(1));

  always_comb begin
    ways = 3'd0;
    granularity = 3'd0;
    targets = 24'd0;
    for (int range = 0; range < HDM_RANGES; range++) begin
      ways = ways | (first_hit[range] ? copy_ways[range] : 3'd0);
      granularity = granularity | (first_hit[range] ? copy_granularity[range] : 3'd0);
      targets = targets | (first_hit[range] ? copy_targets[range] : 24'd0);
    end
  end

  // Finish the residue for every granularity
  assign address = stage1_hdr[127:64];
  assign residue[7] = stage1_residue;

  for (genvar shift = 0; shift < 7; shift++) begin : g_residue
    upr_mod3 #(.WIDTH(9 - shift)) low_mod3 (
      .value   ({stage1_residue, address[14:8+shift]}),
      .residue (residue[shift])
    );
  end

  // Interleave way
  assign way_bits = 3'(address >> (8 + granularity));
  assign way_residue = residue[granularity];
  assign pair_residue = residue[granularity+3'd1];

  always_comb begin
    case (ways)
      3'd1: way = {2'b00, way_bits[0]};
      3'd2: way = {1'b0, way_bits[1:0]};
      3'd3: way = way_bits;
      3'd4: way = {1'b0, way_residue};
      3'd5: way = {pair_residue, way_bits[0]};
      default: way = 3'd0;
    endcase
  end

  assign target = 3'(targets >> (3 * way));

  // Classify the request
  assign opcode = stage1_hdr[OPCODE_LSB +: 4];
  assign supported = (opcode == OP_READ) || (opcode == OP_WRITE);

  upr_clock_gate stage2_gate (
    .clk         (clk),
    .enable      (stage1_advance),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    decoded_hdr <= stage1_hdr;
    decoded_fence <= (opcode == OP_FENCE);
    decoded_miss <= (opcode != OP_FENCE) && (!supported || !any_hit || (target > 3'd5));
    decoded_target <= target;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= stage1_advance || (decoded_valid && !decoded_take);
    end
  end

endmodule
