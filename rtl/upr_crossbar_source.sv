// Crossbar source, send and wait registers

module upr_crossbar_source
  import upr_pkg::*;
#(
  parameter bit EXPIRY = 1'b0
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic                load_valid,
  output logic                load_ready,
  input  logic [HDR_W-1:0]    load_hdr,
  input  logic [2:0]          load_port,
  input  logic [7:0]          load_tag,

  input  logic                tick,

  output logic                req_valid,
  output logic [PORTS-1:0]    req_dest,
  input  logic                gnt,
  output logic [HDR_W-1:0]    out_hdr,

  output logic                sent_valid,
  output logic [7:0]          sent_index,
  output logic                idle,

  output logic                discard_release_valid,
  output logic [HANDLE_W-1:0] discard_release_handle,
  input  logic                discard_release_ready
);

  // Send register, the oldest header, driving the send pins directly
  logic             send_valid;
  logic [HDR_W-1:0] send_hdr;
  logic [2:0]       send_port;
  logic [7:0]       send_tag;
  logic [1:0]       send_age;
  logic             send_clk;

  // Wait register, the header behind it
  logic             wait_valid;
  logic [HDR_W-1:0] wait_hdr;
  logic [2:0]       wait_port;
  logic [7:0]       wait_tag;
  logic [1:0]       wait_age;
  logic             wait_clk;

  logic             sending;
  logic             send_expired;
  logic             discard;
  logic             send_free;
  logic             send_from_wait;
  logic             send_load;
  logic             wait_load;
  logic             load_accept;
  logic             send_valid_next;
  logic             wait_valid_next;
  logic [2:0]       send_port_next;
  logic [2:0]       wait_port_next;
  logic [1:0]       send_age_next;
  logic [1:0]       wait_age_next;
  logic [1:0]       wait_age_aged;
  logic             send_expired_next;
  logic             wait_expired_next;
  logic             request_granted;
  logic             request_waiting;
  logic [PORTS-1:0] dest_granted;
  logic [PORTS-1:0] dest_waiting;
  logic             pin_select;
  logic             next_granted_valid;
  logic             next_waiting_valid;
  logic [PORTS-1:0] next_granted_dest;
  logic [PORTS-1:0] next_waiting_dest;

  // Free the send register once its header has gone or been discarded
  assign send_expired = EXPIRY && (send_age == 2'(TAG_AGE_LIMIT));
  assign discard = send_valid && !sending && send_expired
                && (discard_release_ready || !send_hdr[HANDLE_VALID_BIT]);
  assign send_free = !send_valid || sending || discard;

  // Move the wait register forward, and load from upstream where there is room
  assign load_ready = !wait_valid || send_free;
  assign load_accept = load_valid && load_ready;
  assign send_from_wait = send_free && wait_valid;
  assign send_load = send_free && (wait_valid || load_accept);
  assign wait_load = load_accept && (wait_valid || !send_free);

  assign send_valid_next = send_free ? (wait_valid || load_accept) : 1'b1;
  assign wait_valid_next = wait_load || (wait_valid && !send_free);
  assign send_port_next = send_from_wait ? wait_port : send_load ? load_port : send_port;
  assign wait_port_next = wait_load ? load_port : wait_port;

  upr_clock_gate send_gate (
    .clk         (clk),
    .enable      (send_load),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_hdr <= wait_valid ? wait_hdr : load_hdr;
    send_port <= wait_valid ? wait_port : load_port;
    send_tag <= wait_valid ? wait_tag : load_tag;
  end

  upr_clock_gate wait_gate (
    .clk         (clk),
    .enable      (wait_load),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_hdr <= load_hdr;
    wait_port <= load_port;
    wait_tag <= load_tag;
  end

  // Age a waiting request with its tag
  // A request that moves up keeps its own age, advanced by a tick in that
  // cycle, also when a new request loads the wait register behind it.
  if (EXPIRY) begin : g_age
    assign wait_age_aged = (tick && (wait_age != 2'd3)) ? wait_age + 2'd1 : wait_age;
    assign send_age_next = send_from_wait ? wait_age_aged
                         : send_load ? 2'd0
                         : (tick && (send_age != 2'd3)) ? send_age + 2'd1
                         : send_age;
    assign wait_age_next = wait_load ? 2'd0 : wait_age_aged;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        send_age <= 2'd0;
        wait_age <= 2'd0;
      end else begin
        send_age <= send_age_next;
        wait_age <= wait_age_next;
      end
    end
  end else begin : g_no_age
    assign send_age_next = 2'd0;
    assign wait_age_next = 2'd0;
    assign wait_age_aged = 2'd0;
    assign send_age = 2'd0;
    assign wait_age = 2'd0;
  end

  assign send_expired_next = EXPIRY && (send_age_next == 2'(TAG_AGE_LIMIT));
  assign wait_expired_next = EXPIRY && (wait_age_next == 2'(TAG_AGE_LIMIT));

  // Discard a request whose tag timed out before its grant
  assign discard_release_valid = send_valid && !sending && send_expired && send_hdr[HANDLE_VALID_BIT];
  assign discard_release_handle = send_hdr[HANDLE_LSB +: HANDLE_W];

  // Describe the next request with and without a grant
  // After a grant the send register is busy for one cycle, so the wait
  // register requests next. The grant pin goes straight into a register and
  // picks one of the two registered requests in the next cycle, because the
  // pin leaves no time for logic in front of a register.
  assign request_granted = wait_valid_next && !wait_expired_next;
  assign request_waiting = send_valid_next && !send_expired_next;
  assign dest_granted = PORTS'(1) << wait_port_next;
  assign dest_waiting = PORTS'(1) << send_port_next;

  always_ff @(posedge clk) begin
    sending <= gnt;
    pin_select <= gnt;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_granted_valid <= 1'b0;
      next_waiting_valid <= 1'b0;
      next_granted_dest <= '0;
      next_waiting_dest <= '0;
    end else begin
      next_granted_valid <= request_granted;
      next_waiting_valid <= request_waiting;
      next_granted_dest <= dest_granted;
      next_waiting_dest <= dest_waiting;
    end
  end

  // Select the request pins from a copy of the grant register that drives
  // nothing else, to keep the register-to-pin path short
  assign req_valid = pin_select ? next_granted_valid : next_waiting_valid;
  assign req_dest = pin_select ? next_granted_dest : next_waiting_dest;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_valid <= 1'b0;
      wait_valid <= 1'b0;
    end else begin
      send_valid <= send_valid_next;
      wait_valid <= wait_valid_next;
    end
  end

  // Send from the send register
  assign out_hdr = send_hdr;
  assign sent_valid = sending;
  assign sent_index = send_tag;
  assign idle = !send_valid && !wait_valid;

endmodule
