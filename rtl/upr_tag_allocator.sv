// Tag allocator

module upr_tag_allocator
  import upr_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,

  output logic       alloc_ready,
  input  logic       alloc_take,
  output logic [7:0] alloc_index,
  output logic [1:0] alloc_generation,

  input  logic       tick,

  input  logic       check_valid,
  input  logic [7:0] check_index,
  input  logic [1:0] check_generation,
  input  logic       check_timeout,
  input  logic       check_own,
  output logic       check_pass,
  output logic       check_sent,

  input  logic       sent_valid,
  input  logic [7:0] sent_index,

  output logic       timeout_valid,
  output logic       timeout_hint,
  output logic [7:0] timeout_index,
  output logic [1:0] timeout_generation,
  input  logic       timeout_take,

  output logic [8:0] tags_in_use
);

  localparam int BANK_TAGS = TAGS / 2;

  logic [TAGS-1:0] valid;
  logic [TAGS-1:0] quarantine;
  logic [TAGS-1:0] sent;
  logic [TAGS-1:0] free;
  logic [1:0]      generation [TAGS];
  logic [1:0]      age [TAGS];
  logic [TAGS-1:0] expired;

  logic [1:0]      next_valid;
  logic [6:0]      next_index [2];
  logic [1:0]      next_reload;
  logic [1:0]      free_found;
  logic [BANK_TAGS-1:0] free_one_hot [2];
  logic [6:0]      free_index [2];
  logic [TAGS-1:0] free_clear;

  logic [1:0]      candidate_valid;
  logic [6:0]      candidate_index [2];
  logic [1:0]      candidate_live;
  logic [1:0]      candidate_reload;
  logic [1:0]      expired_found;
  logic [BANK_TAGS-1:0] expired_one_hot [2];
  logic [6:0]      expired_index [2];
  logic            timeout_bank;

  logic            alloc_bank;
  logic [1:0]      reset_ticks;
  logic            reset_hold;
  logic            quarantine_tick;
  logic            retire;
  logic [7:0]      retire_index;

  // Pick the bank that holds a next tag
  assign alloc_ready = next_valid[0] || next_valid[1];
  assign alloc_bank = !next_valid[0];
  assign alloc_index = {alloc_bank, next_index[alloc_bank]};
  assign alloc_generation = generation[alloc_index] + 2'd1;

  // Check a returning completion
  // The retire reaches the tag state one cycle later, to keep the lookup
  // apart from the update of all 256 tags. A completion for the index that
  // is still being retired fails the check. A completion from a completer
  // passes only once its request has been sent through the crossbar; the
  // slice's own fence and timeout completions need no send.
  assign check_pass = check_valid
                   && valid[check_index]
                   && (generation[check_index] == check_generation)
                   && (check_own || sent[check_index])
                   && (!check_timeout || (age[check_index] == 2'(TAG_AGE_LIMIT)))
                   && !(retire && (retire_index == check_index));
  // A write crossing the crossbar in this cycle counts as sent for its retire,
  // because a stale timeout completion can pass the check in that very cycle
  assign check_sent = sent[check_index] || (sent_valid && (sent_index == check_index));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire <= 1'b0;
    end else begin
      retire <= check_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (check_pass) begin
      retire_index <= check_index;
    end
  end

  // Hold the quarantine of every index for three more ticks after reset
  // A completion from before a core reset can arrive as late as the timeout
  // plus the covered lateness, six ticks in all.
  assign reset_hold = (reset_ticks != 2'(TAG_AGE_LIMIT));
  assign quarantine_tick = tick && !reset_hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_ticks <= 2'd0;
    end else if (tick && reset_hold) begin
      reset_ticks <= reset_ticks + 2'd1;
    end
  end

  // Find the next free tag of each bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    upr_find_first #(.WIDTH(BANK_TAGS)) free_search (
      .vector  (free[bank*BANK_TAGS +: BANK_TAGS]),
      .found   (free_found[bank]),
      .one_hot (free_one_hot[bank]),
      .index   (free_index[bank])
    );

    assign next_reload[bank] = !next_valid[bank] || (alloc_take && (alloc_bank == 1'(bank)));
    assign free_clear[bank*BANK_TAGS +: BANK_TAGS] = next_reload[bank] ? free_one_hot[bank] : '0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        next_valid[bank] <= 1'b0;
        next_index[bank] <= 7'd0;
      end else if (next_reload[bank]) begin
        next_valid[bank] <= free_found[bank];
        next_index[bank] <= free_index[bank];
      end
    end

    upr_find_first #(.WIDTH(BANK_TAGS)) expired_search (
      .vector  (expired[bank*BANK_TAGS +: BANK_TAGS]),
      .found   (expired_found[bank]),
      .one_hot (expired_one_hot[bank]),
      .index   (expired_index[bank])
    );

    // Hold one timed-out candidate per bank and recheck it each cycle
    assign candidate_live[bank] = candidate_valid[bank] && expired[{1'(bank), candidate_index[bank]}];
    assign candidate_reload[bank] = !candidate_live[bank] || (timeout_take && (timeout_bank == 1'(bank)));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        candidate_valid[bank] <= 1'b0;
        candidate_index[bank] <= 7'd0;
      end else if (candidate_reload[bank]) begin
        candidate_valid[bank] <= expired_found[bank];
        candidate_index[bank] <= expired_index[bank];
      end
    end
  end

  // Offer one timeout at a time, bank 0 first
  assign timeout_valid = candidate_live[0] || candidate_live[1];
  assign timeout_hint = candidate_valid[0] || candidate_valid[1];
  assign timeout_bank = !candidate_live[0];
  assign timeout_index = {timeout_bank, candidate_index[timeout_bank]};
  assign timeout_generation = generation[timeout_index];

  // Mark tags that reached the age limit and have no timeout issued yet
  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      expired[tag] = valid[tag] && (age[tag] == 2'(TAG_AGE_LIMIT)) && !quarantine[tag];
    end
  end

  // Update the state of every tag
  // A retire in the cycle in which the timeout is issued still sends the
  // index to quarantine, because that timeout completion is already on its way.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      quarantine <= '1;
      sent <= '0;
      free <= '0;
      for (int tag = 0; tag < TAGS; tag++) begin
        generation[tag] <= 2'd0;
        age[tag] <= 2'd0;
      end
    end else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        logic alloc_hit;
        logic retire_hit;
        logic timeout_hit;
        logic sent_hit;
        logic quarantined;
        alloc_hit = alloc_take && (alloc_index == 8'(tag));
        retire_hit = retire && (retire_index == 8'(tag));
        timeout_hit = timeout_take && (timeout_index == 8'(tag));
        sent_hit = sent_valid && (sent_index == 8'(tag));
        quarantined = quarantine[tag] || timeout_hit;

        if (alloc_hit) begin
          valid[tag] <= 1'b1;
          quarantine[tag] <= 1'b0;
          sent[tag] <= 1'b0;
          generation[tag] <= generation[tag] + 2'd1;
          age[tag] <= 2'd0;
        end else if (retire_hit) begin
          valid[tag] <= 1'b0;
          quarantine[tag] <= quarantined;
          age[tag] <= 2'd0;
        end else begin
          if (timeout_hit) begin
            quarantine[tag] <= 1'b1;
          end
          if (sent_hit) begin
            sent[tag] <= 1'b1;
          end
          if (tick) begin
            if (valid[tag] && (age[tag] != 2'd3)) begin
              age[tag] <= age[tag] + 2'd1;
            end
            if (!valid[tag] && quarantine[tag] && !reset_hold) begin
              if (age[tag] == 2'd2) begin
                quarantine[tag] <= 1'b0;
              end else begin
                age[tag] <= age[tag] + 2'd1;
              end
            end
          end
        end

        free[tag] <= (free[tag] && !free_clear[tag])
                  || (retire_hit && !quarantined)
                  || (quarantine_tick && !valid[tag] && quarantine[tag] && (age[tag] == 2'd2));
      end
    end
  end

  // Count allocated tags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tags_in_use <= 9'd0;
    end else begin
      tags_in_use <= tags_in_use + {8'd0, alloc_take} - {8'd0, retire};
    end
  end

endmodule
