// Header queue

module upr_header_queue
  import upr_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             reset_next_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [HDR_W-1:0] in_hdr,
  output logic             credit,

  output logic             head_valid,
  output logic [HDR_W-1:0] head_hdr,
  input  logic             head_take
);

  logic             input_valid;
  logic [HDR_W-1:0] input_hdr;
  logic             input_clk;
  logic [6:0]       write_pointer;
  logic [6:0]       read_pointer;
  logic [7:0]       stored;
  logic             read_enable;
  logic [7:0]       credits_owed;
  logic [8:0]       credits_due;

  // Accept only out of reset
  assign in_ready = reset_n;

  // Input register
  upr_clock_gate input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_hdr <= in_hdr;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  // Read the oldest stored word when the head is free
  // The count holds only words written at an earlier edge, so a read never
  // meets a write to the same address and the empty case needs no bypass.
  assign read_enable = (stored != 8'd0) && (!head_valid || head_take);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored <= 8'd0;
      head_valid <= 1'b0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 7'd1;
      end
      stored <= stored + {7'd0, input_valid} - {7'd0, read_enable};
      head_valid <= read_enable || (head_valid && !head_take);
    end
  end

  // Queue macros, low and high word
  upr_rf128x64 low_half (
    .clk           (clk),
    .write_enable  (input_valid),
    .write_address (write_pointer),
    .write_data    (input_hdr[63:0]),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (head_hdr[63:0])
  );

  upr_rf128x64 high_half (
    .clk           (clk),
    .write_enable  (input_valid),
    .write_address (write_pointer),
    .write_data    (input_hdr[127:64]),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (head_hdr[127:64])
  );

  // Return credits, the initial ones first
  // The credit register reads the reset before the slice's reset register
  // does, so no credit leaves once ready has fallen.
  assign credits_due = {1'b0, credits_owed} + {8'd0, head_take};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_owed <= 8'(INGRESS_CREDITS);
      credit <= 1'b0;
    end else begin
      credit <= reset_next_n && (credits_due != 9'd0);
      if (reset_next_n && (credits_due != 9'd0)) begin
        credits_owed <= 8'(credits_due - 9'd1);
      end
    end
  end

endmodule
