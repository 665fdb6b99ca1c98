// AXI4-Lite register slave

module upr_axil_slave
  import upr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_up,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [15:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [15:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic        request,
  output logic        request_write,
  output logic [3:0]  request_block,
  output logic [7:0]  request_word,
  output logic [31:0] request_wdata,
  input  logic        response,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    ISSUE,
    CORE,
    RESPOND
  } state_t;

  state_t state_q;
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic aw_done_q;
  logic w_done_q;
  logic write_q;
  logic full_strobe_q;
  logic abort_q;
  logic request_q;
  logic bvalid_q;
  logic rvalid_q;
  logic [1:0] resp_q;
  logic prefer_read_q;

  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;
  logic start_write;
  logic start_read;
  logic aw_taken;
  logic w_taken;

  logic [3:0] block;
  logic [8:0] word;
  logic top_mapped;
  logic slice_block;
  logic slice_mapped;
  logic mapped;

  logic addr_load;
  logic addr_clk;
  logic [15:0] addr_q;
  logic wdata_load;
  logic wdata_clk;
  logic [31:0] wdata_q;
  logic enter_respond;
  logic [1:0] respond_resp;
  logic response_taken;
  logic rdata_load;
  logic rdata_clk;
  logic [31:0] rdata_q;

  assign aw_handshake = axil_awvalid & awready_q;
  assign w_handshake = axil_wvalid & wready_q;
  assign ar_handshake = axil_arvalid & arready_q;
  assign aw_taken = aw_done_q | aw_handshake;
  assign w_taken = w_done_q | w_handshake;

  // Pick one access, alternating when both kinds wait
  assign start_write = (state_q == IDLE) & core_up & ~response & axil_awvalid & (~axil_arvalid | ~prefer_read_q);
  assign start_read = (state_q == IDLE) & core_up & ~response & axil_arvalid & ~start_write;

  // Decode the register map
  assign block = addr_q[15:12];
  assign word = {1'b0, addr_q[9:2]};
  assign top_mapped = addr_q[15:4] == 12'd0;
  assign slice_block = (block >= 4'd1) & (block <= 4'(PORTS)) & (addr_q[11:10] == 2'd0);
  assign slice_mapped = (word <= 9'h004) | ((word >= 9'h040) & (word < 9'(9'h040 + 8 * HDM_RANGES)) & (word[2:0] <= 3'd5));
  assign mapped = (addr_q[1:0] == 2'd0) & (top_mapped | (slice_block & slice_mapped));

  // Choose the response. A core reset seen at any point after the address
  // was taken ends the access with SLVERR.
  always_comb begin
    enter_respond = 1'b0;
    respond_resp = RESP_OKAY;
    if (state_q == ISSUE) begin
      if (abort_q | ~core_up) begin
        enter_respond = 1'b1;
        respond_resp = RESP_SLVERR;
      end else if (write_q & ~full_strobe_q) begin
        enter_respond = 1'b1;
        respond_resp = RESP_SLVERR;
      end else if (!mapped) begin
        enter_respond = 1'b1;
        respond_resp = RESP_DECERR;
      end
    end else if (state_q == CORE) begin
      if (!core_up) begin
        enter_respond = 1'b1;
        respond_resp = RESP_SLVERR;
      end else if (response) begin
        enter_respond = 1'b1;
      end
    end
  end

  assign response_taken = (bvalid_q & axil_bready) | (rvalid_q & axil_rready);

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      aw_done_q <= 1'b0;
      w_done_q <= 1'b0;
      write_q <= 1'b0;
      full_strobe_q <= 1'b0;
      abort_q <= 1'b0;
      request_q <= 1'b0;
      prefer_read_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          aw_done_q <= 1'b0;
          w_done_q <= 1'b0;
          abort_q <= 1'b0;
          if (start_write) begin
            state_q <= WRITE;
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            write_q <= 1'b1;
          end else if (start_read) begin
            state_q <= READ;
            arready_q <= 1'b1;
            write_q <= 1'b0;
          end
        end

        WRITE: begin
          awready_q <= core_up & ~aw_taken;
          wready_q <= ~w_taken;
          aw_done_q <= aw_taken;
          w_done_q <= w_taken;
          if (w_handshake) begin
            full_strobe_q <= axil_wstrb == 4'hF;
          end
          if (aw_taken & ~core_up) begin
            abort_q <= 1'b1;
          end
          if (aw_taken & w_taken) begin
            state_q <= ISSUE;
          end
        end

        READ: begin
          arready_q <= core_up & ~ar_handshake;
          if (ar_handshake) begin
            state_q <= ISSUE;
          end else if (!core_up) begin
            state_q <= IDLE;
          end
        end

        ISSUE: begin
          if (enter_respond) begin
            state_q <= RESPOND;
          end else begin
            state_q <= CORE;
            request_q <= 1'b1;
          end
        end

        CORE: begin
          if (enter_respond) begin
            state_q <= RESPOND;
            request_q <= 1'b0;
          end
        end

        RESPOND: begin
          if (response_taken) begin
            state_q <= IDLE;
            prefer_read_q <= write_q;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Response channels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      resp_q <= RESP_OKAY;
    end else if (enter_respond) begin
      bvalid_q <= write_q;
      rvalid_q <= ~write_q;
      resp_q <= respond_resp;
    end else if (response_taken) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end
  end

  // Hold the address
  assign addr_load = aw_handshake | ar_handshake | ~rst_n;

  upr_clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (addr_load),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (!rst_n) begin
      addr_q <= '0;
    end else if (aw_handshake) begin
      addr_q <= axil_awaddr;
    end else begin
      addr_q <= axil_araddr;
    end
  end

  // Hold the write data
  assign wdata_load = w_handshake | ~rst_n;

  upr_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (!rst_n) begin
      wdata_q <= '0;
    end else begin
      wdata_q <= axil_wdata;
    end
  end

  // Hold the read data, 0 with an error response
  assign rdata_load = (enter_respond & ~write_q) | ~rst_n;

  upr_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (respond_resp == RESP_OKAY) begin
      rdata_q <= response_rdata;
    end else begin
      rdata_q <= '0;
    end
  end

  assign axil_awready = awready_q;
  assign axil_wready = wready_q;
  assign axil_arready = arready_q;
  assign axil_bvalid = bvalid_q;
  assign axil_bresp = resp_q;
  assign axil_rvalid = rvalid_q;
  assign axil_rdata = rdata_q;
  assign axil_rresp = resp_q;

  assign request = request_q;
  assign request_write = write_q;
  assign request_block = block;
  assign request_word = addr_q[9:2];
  assign request_wdata = wdata_q;

endmodule
