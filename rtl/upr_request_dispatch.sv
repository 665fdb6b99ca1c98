// Request dispatch after decode

module upr_request_dispatch
  import upr_pkg::*;
(
  input  logic                decoded_valid,
  input  logic [HDR_W-1:0]    decoded_hdr,
  input  logic                decoded_fence,
  input  logic                decoded_miss,
  input  logic [2:0]          decoded_target,
  output logic                decoded_take,

  input  logic [2:0]          port_id,
  input  logic                fence_hold,

  input  logic                alloc_ready,
  input  logic [7:0]          alloc_index,
  input  logic [1:0]          alloc_generation,
  output logic                alloc_take,

  output logic                table_write,
  output logic [63:0]         table_entry,

  input  logic                slot_ready,
  output logic                slot_load,
  output logic [HDR_W-1:0]    slot_hdr,

  output logic                fence_load,

  input  logic                miss_ready,
  output logic                miss_valid,
  output logic                own_release_valid,
  output logic [HANDLE_W-1:0] own_release_handle,
  output logic                ur_event
);

  logic       forward;
  logic       can_forward;
  logic       can_fence;
  logic       can_miss;
  logic       miss_take;
  logic       fence_take;
  logic [3:0] opcode;
  logic       write;

  // Hold every later request behind a fence
  assign forward = !decoded_fence && !decoded_miss;
  assign can_forward = !fence_hold && alloc_ready && slot_ready;
  assign can_fence = !fence_hold && alloc_ready;
  assign can_miss = !fence_hold && miss_ready;

  assign decoded_take = decoded_valid && (decoded_fence ? can_fence
                                        : decoded_miss ? can_miss
                                        : can_forward);

  assign alloc_take = decoded_take && !decoded_miss;
  assign table_write = alloc_take;
  assign slot_load = decoded_take && forward;
  assign fence_load = fence_take;

  // Answer a decode miss from the own completion register
  // Keep the miss path apart from the slot's ready, which waits on a release
  assign miss_valid = decoded_valid && decoded_miss && !fence_hold;
  assign miss_take = miss_valid && miss_ready;

  // Release the handle of a request that the slice answers itself and never
  // forwards, a decode miss or a fence, when it is taken. The fence's take is
  // formed apart from decoded_take, whose forward term waits on a release.
  assign fence_take = decoded_valid && decoded_fence && can_fence;
  assign own_release_valid = (miss_take || fence_take) && decoded_hdr[HANDLE_VALID_BIT];
  assign own_release_handle = decoded_hdr[HANDLE_LSB +: HANDLE_W];
  assign ur_event = miss_take;

  // Insert the forwarded tag
  assign opcode = decoded_hdr[OPCODE_LSB +: 4];
  assign write = (opcode == OP_WRITE);

  always_comb begin
    slot_hdr = decoded_hdr;
    slot_hdr[TAG_LSB + FTAG_INDEX_LSB +: 8] = alloc_index;
    slot_hdr[TAG_LSB + FTAG_SOURCE_LSB +: 3] = port_id;
    slot_hdr[TAG_LSB + FTAG_GENERATION_LSB +: 2] = alloc_generation;
    slot_hdr[TAG_LSB + FTAG_WRITE_BIT] = write;
  end

  // Save what the completion restores
  always_comb begin
    table_entry = 64'd0;
    table_entry[15:0] = decoded_hdr[REQUESTER_LSB +: 16];
    table_entry[29:16] = decoded_hdr[TAG_LSB +: TAG_W];
    table_entry[32:30] = decoded_fence ? port_id : decoded_target;
    table_entry[34:33] = opcode[1:0];
    table_entry[36:35] = decoded_hdr[CLASS_LSB +: 2];
  end

endmodule
