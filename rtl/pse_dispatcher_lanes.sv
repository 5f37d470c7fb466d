module pse_dispatcher_lanes
  import pse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [LANES-1:0] seg_credit,
  input  logic [SLOTS-1:0] slot_free,
  input  logic [5:0] min_free,
  input  logic take_valid,
  input  logic [LANE_BITS-1:0] take_lane,
  input  logic alloc_valid,
  input  logic [LANE_BITS-1:0] alloc_lane,
  output logic [LANES-1:0] has_word,
  output logic best_valid,
  output logic [SLOT_BITS-1:0] best_slot,
  output logic [SLOTS-1:0] best_onehot
);

  localparam int COUNT_BITS = $clog2(RING_WORDS + 1);
  localparam int GROUP_LANES = 4;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  typedef struct packed {
    logic eligible;
    logic [COUNT_BITS-1:0] free;
    logic [LANE_BITS-1:0] lane;
    logic ctx;
  } candidate_t;

  // lower index wins a tie, so the lowest lane wins overall
  function automatic candidate_t pick(input candidate_t low, input candidate_t high);
    if ({high.eligible, high.free} > {low.eligible, low.free}) begin
      return high;
    end
    return low;
  endfunction

  function automatic candidate_t pick4(input candidate_t c0, input candidate_t c1, input candidate_t c2,
                                       input candidate_t c3);
    return pick(pick(c0, c1), pick(c2, c3));
  endfunction

  logic [LANES-1:0] credit_q;
  logic [COUNT_BITS-1:0] free_q [LANES];
  logic [LANES-1:0] ctx_q;
  logic [LANES-1:0] has_word_next;
  logic [LANES-1:0] word_after_take;
  logic [LANES-1:0] word_after_idle;
  logic [LANES-1:0] eligible;
  candidate_t [GROUPS*GROUP_LANES-1:0] lane_candidate;
  candidate_t [GROUP_LANES-1:0] group_q;
  candidate_t best;
  logic best_eligible_q;
  logic [LANE_BITS-1:0] best_lane_q;
  logic best_ctx_q;
  logic best_word_q;
  logic alloc_q;
  logic alloc_before_q;

  // word credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= seg_credit;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic take;
    logic alloc;

    assign take = take_valid && take_lane == LANE_BITS'(l);
    assign alloc = alloc_valid && alloc_lane == LANE_BITS'(l);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_q[l] <= COUNT_BITS'(RING_WORDS);
      end else if (credit_q[l] && !take) begin
        free_q[l] <= free_q[l] + 1'b1;
      end else if (take && !credit_q[l]) begin
        free_q[l] <= free_q[l] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctx_q[l] <= 1'b0;
      end else if (alloc) begin
        ctx_q[l] <= !ctx_q[l];
      end
    end

    // whether the lane has a free word in the next cycle, so the lane choice starts from flops
    assign word_after_take[l] = credit_q[l] ? free_q[l] != '0 : free_q[l] > COUNT_BITS'(1);
    assign word_after_idle[l] = credit_q[l] || free_q[l] != '0;
    assign has_word_next[l] = take ? word_after_take[l] : word_after_idle[l];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        has_word[l] <= 1'b1;
      end else begin
        has_word[l] <= has_word_next[l];
      end
    end

    assign eligible[l] = slot_free[2*l + int'(ctx_q[l])] && free_q[l] >= COUNT_BITS'(min_free);
    assign lane_candidate[l] = {eligible[l], free_q[l], LANE_BITS'(l), ctx_q[l]};
  end

  for (genvar l = LANES; l < GROUPS*GROUP_LANES; l++) begin : g_pad
    assign lane_candidate[l] = '0;
  end

  // lane choice, first stage: best lane of each group of four
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge clk) begin
      group_q[g] <= pick4(lane_candidate[4*g], lane_candidate[4*g + 1], lane_candidate[4*g + 2],
                          lane_candidate[4*g + 3]);
    end
  end

  for (genvar g = GROUPS; g < GROUP_LANES; g++) begin : g_group_pad
    assign group_q[g] = '0;
  end

  // lane choice, second stage
  assign best = pick4(group_q[0], group_q[1], group_q[2], group_q[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_eligible_q <= 1'b0;
    end else begin
      best_eligible_q <= best.eligible;
    end
  end

  always_ff @(posedge clk) begin
    best_lane_q <= best.lane;
    best_ctx_q <= best.ctx;
    if (take_valid && take_lane == best.lane) begin
      best_word_q <= word_after_take[best.lane];
    end else begin
      best_word_q <= word_after_idle[best.lane];
    end
  end

  // the chosen slot also one-hot, so that the slot entries decode nothing after an allocation
  for (genvar s = 0; s < SLOTS; s++) begin : g_onehot
    always_ff @(posedge clk) begin
      best_onehot[s] <= {best.lane, best.ctx} == SLOT_BITS'(s);
    end
  end

  // The choice is two cycles old. An allocation in either of those cycles changed the chosen
  // lane's next slot, so the choice is not used until it has been recomputed. The chosen lane
  // must also have a free word now for the segment's first beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q <= 1'b0;
      alloc_before_q <= 1'b0;
    end else begin
      alloc_q <= alloc_valid;
      alloc_before_q <= alloc_q;
    end
  end

  assign best_valid = best_eligible_q && best_word_q && !alloc_q && !alloc_before_q;
  assign best_slot = {best_lane_q, best_ctx_q};

endmodule
