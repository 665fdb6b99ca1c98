// Payload handle release

module upr_handle_release
  import upr_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  input  logic                first_valid,
  input  logic [HANDLE_W-1:0] first_handle,

  input  logic                second_valid,
  input  logic [HANDLE_W-1:0] second_handle,
  output logic                second_ready,

  output logic                release_valid,
  output logic [HANDLE_W-1:0] release_handle
);

  logic                pending_valid;
  logic [HANDLE_W-1:0] pending_handle;

  // Send the waiting handle first and keep one more
  // The first input is never refused, because a completion dropped at the
  // tag check cannot be held back.
  assign second_ready = !(pending_valid && first_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      release_valid <= 1'b0;
      release_handle <= '0;
    end else begin
      if (pending_valid) begin
        release_valid <= 1'b1;
        release_handle <= pending_handle;
        pending_valid <= first_valid || second_valid;
        if (first_valid) begin
          pending_handle <= first_handle;
        end else if (second_valid) begin
          pending_handle <= second_handle;
        end
      end else begin
        release_valid <= first_valid || second_valid;
        if (first_valid) begin
          release_handle <= first_handle;
        end else if (second_valid) begin
          release_handle <= second_handle;
        end
        pending_valid <= first_valid && second_valid;
        if (first_valid && second_valid) begin
          pending_handle <= second_handle;
        end
      end
    end
  end

endmodule
