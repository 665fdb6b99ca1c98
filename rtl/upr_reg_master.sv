// Register bus master

module upr_reg_master
  import upr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   request,
  input  logic                   request_write,
  input  logic [3:0]             request_block,
  input  logic [7:0]             request_word,
  input  logic [31:0]            request_wdata,
  output logic                   response,
  output logic [31:0]            response_rdata,

  output logic [15:0]            cto_divider,

  output logic [PORTS-1:0]       cfg_sel,
  output logic                   cfg_write,
  output logic [7:0]             cfg_addr,
  output logic [31:0]            cfg_wdata,
  input  logic [PORTS-1:0]       cfg_ack,
  input  logic [PORTS-1:0][31:0] cfg_rdata
);

  logic [1:0] top_word;
  logic top_target;
  logic [PORTS-1:0] slice_target;
  logic start;
  logic top_access;
  logic slice_access;
  logic slice_done;
  logic [31:0] top_rdata;
  logic [31:0] slice_rdata;
  logic [3:0] metal_revision;

  logic response_q;
  logic busy_q;
  logic [PORTS-1:0] target_q;
  logic [PORTS-1:0] cfg_sel_q;
  logic cfg_write_q;
  logic [7:0] cfg_addr_q;
  logic [PORTS-1:0] cfg_ack_q;

  logic divider_load;
  logic divider_clk;
  logic [15:0] divider_q;
  logic scratch_load;
  logic scratch_clk;
  logic [31:0] scratch_q;
  logic wdata_load;
  logic wdata_clk;
  logic [31:0] cfg_wdata_q;
  logic rdata_load;
  logic rdata_clk;
  logic [31:0] rdata_q;
  logic [PORTS-1:0][31:0] cfg_rdata_q;

  // Decode the target of a new access
  assign top_word = request_word[1:0];
  assign top_target = request_block == 4'd0;

  for (genvar k = 0; k < PORTS; k++) begin : g_target
    assign slice_target[k] = request_block == 4'(k + 1);
  end

  assign start = request & ~response_q & ~busy_q;
  assign top_access = start & top_target;
  assign slice_access = start & ~top_target;
  assign slice_done = busy_q & |(cfg_ack_q & target_q);

  // Sequence one access at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_q <= 1'b0;
      busy_q <= 1'b0;
      target_q <= '0;
      cfg_sel_q <= '0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_ack_q <= '0;
    end else begin
      response_q <= request & (response_q | top_access | slice_done);
      cfg_sel_q <= slice_access ? slice_target : '0;
      cfg_ack_q <= cfg_ack;
      if (slice_access) begin
        busy_q <= 1'b1;
        target_q <= slice_target;
        cfg_write_q <= request_write;
        cfg_addr_q <= request_word;
      end else if (slice_done) begin
        busy_q <= 1'b0;
      end
    end
  end

  // Top registers, the interface forwards only offsets 0x000 to 0x00F
  assign divider_load = (top_access & request_write & (top_word == REG_CTO_DIVIDER[3:2])) | ~rst_n;
  assign scratch_load = (top_access & request_write & (top_word == REG_SCRATCH[3:2])) | ~rst_n;

  upr_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (divider_load),
    .test_enable (scan_en),
    .gated_clk   (divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (!rst_n) begin
      divider_q <= CTO_DIVIDER_RESET;
    end else begin
      divider_q <= request_wdata[15:0];
    end
  end

  upr_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_load),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch_q <= '0;
    end else begin
      scratch_q <= request_wdata;
    end
  end

  // Metal revision, the low four bits of ID
  upr_metal_revision #(
    .REVISION (METAL_REVISION)
  ) u_metal_revision (
    .revision (metal_revision)
  );

  always_comb begin
    case (top_word)
      REG_ID[3:2]: top_rdata = {ID_VALUE[31:4], metal_revision};
      REG_CTO_DIVIDER[3:2]: top_rdata = {16'd0, divider_q};
      REG_SCRATCH[3:2]: top_rdata = scratch_q;
      default: top_rdata = 32'(HDM_RANGES);
    endcase
  end

  // Slice write data
  assign wdata_load = slice_access | ~rst_n;

  upr_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (!rst_n) begin
      cfg_wdata_q <= '0;
    end else begin
      cfg_wdata_q <= request_wdata;
    end
  end

  // Slice read data, registered per slice
  for (genvar k = 0; k < PORTS; k++) begin : g_slice_rdata
    logic load;
    logic gated_clk;
    logic [31:0] data_q;

    assign load = cfg_ack[k] | ~rst_n;

    upr_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= cfg_rdata[k];
      end
    end

    assign cfg_rdata_q[k] = data_q;
  end

  always_comb begin
    slice_rdata = '0;
    for (int k = 0; k < PORTS; k++) begin
      slice_rdata = slice_rdata | ({32{target_q[k]}} & cfg_rdata_q[k]);
    end
  end

  // Read data back to the interface
  assign rdata_load = top_access | slice_done | ~rst_n;

  upr_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (top_access) begin
      rdata_q <= top_rdata;
    end else begin
      rdata_q <= slice_rdata;
    end
  end

  assign response = response_q;
  assign response_rdata = rdata_q;
  assign cto_divider = divider_q;
  assign cfg_sel = cfg_sel_q;
  assign cfg_write = cfg_write_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;

endmodule
