// Own completion register

module upr_own_completion
  import upr_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [2:0]       port_id,

  input  logic             timeout_valid,
  input  logic             timeout_hint,
  input  logic [7:0]       timeout_index,
  input  logic [1:0]       timeout_generation,
  output logic             timeout_take,

  input  logic             fence_valid,
  input  logic [7:0]       fence_index,
  input  logic [1:0]       fence_generation,
  output logic             fence_take,

  input  logic             miss_valid,
  input  logic [1:0]       miss_class,
  input  logic [15:0]      miss_requester,
  input  logic [TAG_W-1:0] miss_tag,
  output logic             miss_ready,

  output logic             req_local,
  input  logic             gnt_local,

  output logic             local_valid,
  output logic [HDR_W-1:0] local_hdr,
  output logic             local_checked
);

  logic             own_valid;
  logic [2:0]       own_status;
  logic [1:0]       own_class;
  logic [15:0]      own_requester;
  logic [TAG_W-1:0] own_tag;
  logic             own_checked;
  logic             load;
  logic             own_clk;
  logic             miss_first;
  logic             miss_take;
  logic             last_was_miss;
  logic             own_busy;
  logic             pin_valid;
  logic             pin_granted;

  // Share the register between a decode miss and the others
  // A miss goes first unless it also took the previous load and a timeout
  // or fence is waiting. The miss side looks only at registers, because it
  // feeds the stall chain of the decode stages.
  assign miss_first = !(last_was_miss && (timeout_hint || fence_valid));
  assign miss_ready = !own_busy && miss_first;
  assign miss_take = miss_ready && miss_valid;
  assign timeout_take = !own_busy && !miss_take && timeout_valid;
  assign fence_take = !own_busy && !miss_take && !timeout_valid && fence_valid;
  assign load = miss_take || timeout_take || fence_take;

  upr_clock_gate own_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  always_ff @(posedge own_clk) begin
    if (miss_take) begin
      own_status <= STATUS_UR;
      own_class <= miss_class;
      own_requester <= miss_requester;
      own_tag <= miss_tag;
      own_checked <= 1'b0;
    end else if (timeout_take) begin
      own_status <= STATUS_CTO;
      own_class <= 2'd0;
      own_requester <= 16'd0;
      own_tag <= {1'b0, timeout_generation, port_id, timeout_index};
      own_checked <= 1'b1;
    end else begin
      own_status <= STATUS_SC;
      own_class <= 2'd0;
      own_requester <= 16'd0;
      own_tag <= {1'b0, fence_generation, port_id, fence_index};
      own_checked <= 1'b1;
    end
  end

  // Register the grant pin alone
  // The register counts as free in the cycle after its grant, while the
  // egress takes the header from it.
  always_ff @(posedge clk) begin
    local_valid <= gnt_local;
    pin_granted <= gnt_local;
  end

  assign own_busy = own_valid && !local_valid;

  // Keep a copy of the valid bit that drives only the request pin
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      own_valid <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      own_valid <= load || own_busy;
      pin_valid <= load || own_busy;
    end
  end

  assign req_local = pin_valid && !pin_granted;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_was_miss <= 1'b0;
    end else if (load) begin
      last_was_miss <= miss_take;
    end
  end

  // Build the completion header
  always_comb begin
    local_hdr = '0;
    local_hdr[OPCODE_LSB +: 4] = OP_CPL;
    local_hdr[CLASS_LSB +: 2] = own_class;
    local_hdr[REQUESTER_LSB +: 16] = own_requester;
    local_hdr[TAG_LSB +: TAG_W] = own_tag;
    local_hdr[COMPLETER_LSB +: 16] = {13'd0, port_id};
    local_hdr[STATUS_LSB +: 3] = own_status;
  end

  assign local_checked = own_checked;

endmodule
