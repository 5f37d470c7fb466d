module pse_dispatcher_slots
  import pse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic alloc_valid,
  input  logic [SLOT_BITS-1:0] alloc_slot,
  input  logic [SLOTS-1:0] alloc_onehot,
  input  logic [FLOW_BITS-1:0] alloc_flow,
  input  logic alloc_dir,
  input  logic [SEQ_BITS-1:0] alloc_seq,
  input  logic [SLOTS:0] entry_match,
  output logic [SLOTS:0][FLOW_BITS-1:0] entry_flow,
  input  logic clear_take,
  input  logic [FLOW_BITS-1:0] clear_take_flow,
  output logic clear_free,
  output logic [SLOTS-1:0] slot_free,
  output logic idle,

  output logic fch_valid,
  output logic fch_op,
  output logic [FLOW_BITS-1:0] fch_flow,
  output logic fch_dir,
  output logic [SEQ_BITS-1:0] fch_seq,
  output logic [SLOT_BITS-1:0] fch_slot,
  input  logic fch_credit,

  input  logic rep_done_valid,
  input  logic [SLOT_BITS-1:0] rep_done_slot,
  input  logic rep_done_clear
);

  // entries 0 to SLOTS-1 are the segment slots, entry SLOTS holds the flow clear
  localparam int ENTRIES = SLOTS + 1;
  localparam int CLEAR = SLOTS;
  localparam int ID_BITS = $clog2(ENTRIES);
  localparam int CREDIT_BITS = $clog2(FETCH_QUEUE_DEPTH + 1);
  localparam int READY_GROUPS = (ENTRIES + 7) / 8;

  function automatic logic [ID_BITS-1:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [ID_BITS-1:0] id;
    id = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (onehot[e]) begin
        id = id | ID_BITS'(e);
      end
    end
    return id;
  endfunction

  // entry state
  logic [ENTRIES-1:0] held_q;
  logic [ENTRIES-1:0] issued_q;
  logic [ENTRIES-1:0] response_q;
  logic [FLOW_BITS-1:0] flow_q [ENTRIES];
  logic [SEQ_BITS-1:0] seq_q [SLOTS];

  // Each flow keeps, per direction, its youngest busy entry (the flow clear counts as both
  // directions). A new entry points at those two and keeps three wait bits that are cleared
  // when the pointed entries issue or free. Because fetches of one flow issue in ingress order,
  // these stand for the whole set of older entries of the flow.
  logic [ENTRIES-1:0] youngest_request_q;
  logic [ENTRIES-1:0] youngest_response_q;
  logic [ID_BITS-1:0] older_request_q [ENTRIES];
  logic [ID_BITS-1:0] older_response_q [ENTRIES];
  logic [ENTRIES-1:0] wait_request_q;
  logic [ENTRIES-1:0] wait_request_issue_q;
  logic [ENTRIES-1:0] wait_response_q;

  // The lowest ready held entry is chosen a cycle before its fetch is issued. A ready held entry
  // stays ready until it issues, so the choice never goes stale. A lower entry that becomes
  // ready replaces it.
  logic [ENTRIES-1:0] staged_q;
  logic staged_valid_q;

  // registered events
  logic done_valid_q;
  logic [ID_BITS-1:0] done_id_q;
  logic issue_valid_q;
  logic [ID_BITS-1:0] issue_id_q;
  logic credit_return_q;
  logic [CREDIT_BITS-1:0] credit_q;

  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] freeing;
  logic [FLOW_BITS-1:0] new_flow;
  logic [ENTRIES-1:0] same_flow;
  logic [ENTRIES-1:0] older_request_hit;
  logic [ENTRIES-1:0] older_response_hit;
  logic new_wait_request;
  logic new_wait_request_issue;
  logic new_wait_response;
  logic [ID_BITS-1:0] new_older_request;
  logic [ID_BITS-1:0] new_older_response;
  logic new_request_kind;
  logic new_response_kind;
  logic new_blocked;
  logic credit_ok;
  logic issue_new;
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0] ready;
  logic [READY_GROUPS-1:0] group_ready;
  logic [ENTRIES-1:0] first_ready;
  logic [ENTRIES-1:0] below_staged;
  logic lower_ready;
  logic stage_load;
  logic grant_valid;
  logic [ENTRIES-1:0] grant;
  logic [FLOW_BITS-1:0] held_flow;
  logic held_dir;
  logic [SEQ_BITS-1:0] held_seq;
  logic [ID_BITS-1:0] held_id;
  logic issue_valid;
  logic fetch_clk;
  logic stage_clk;

  assign busy = held_q | issued_q;

  // save done and fetch credit inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
      credit_return_q <= 1'b0;
    end else begin
      done_valid_q <= rep_done_valid;
      credit_return_q <= fch_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (rep_done_clear) begin
      done_id_q <= ID_BITS'(CLEAR);
    end else begin
      done_id_q <= ID_BITS'(rep_done_slot);
    end
  end

  // entry freed by a save done, decoded as it arrives
  for (genvar e = 0; e < ENTRIES; e++) begin : g_freeing
    logic named;

    if (e == CLEAR) begin : g_clear
      assign named = rep_done_clear;
    end else begin : g_slot
      assign named = !rep_done_clear && rep_done_slot == SLOT_BITS'(e);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        freeing[e] <= 1'b0;
      end else begin
        freeing[e] <= rep_done_valid && named;
      end
    end
  end

  // A posted flow clear enters its entry in the cycle after the handshake, in which no segment
  // is allocated.
  assign clear_free = !busy[CLEAR];
  assign new_flow = clear_take ? clear_take_flow : alloc_flow;

  // Older entries of the new segment or flow clear. The flow compare was made a cycle earlier
  // beside the ingress registers.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign same_flow[e] = busy[e] && !freeing[e] && entry_match[e];
  end

  assign older_request_hit = same_flow & youngest_request_q;
  assign older_response_hit = same_flow & youngest_response_q;
  assign new_wait_request = |older_request_hit;
  assign new_wait_request_issue = |(older_request_hit & held_q);
  assign new_wait_response = |older_response_hit;
  assign new_older_request = encode(older_request_hit);
  assign new_older_response = encode(older_response_hit);
  assign new_request_kind = clear_take || (alloc_valid && alloc_dir == DIR_REQUEST);
  assign new_response_kind = clear_take || (alloc_valid && alloc_dir == DIR_RESPONSE);

  // a request waits for every older entry to be free, a response for older responses to be
  // free and older requests to be issued
  assign new_blocked = alloc_dir == DIR_RESPONSE ? new_wait_response || new_wait_request_issue
                                                 : new_wait_request || new_wait_response;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_blocked
    assign blocked[e] = response_q[e] ? wait_response_q[e] || wait_request_issue_q[e]
                                      : wait_request_q[e] || wait_response_q[e];
  end

  // held fetch choice, among ready entries other than the staged one
  assign ready = held_q & ~blocked & ~staged_q;

  // lowest ready entry, looked up in groups of eight to keep the chain short
  for (genvar g = 0; g < READY_GROUPS; g++) begin : g_ready_group
    if (8*g + 8 <= ENTRIES) begin : g_full
      assign group_ready[g] = |ready[8*g +: 8];
    end else begin : g_part
      assign group_ready[g] = |ready[ENTRIES-1:8*g];
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic lower;
      lower = 1'b0;
      for (int g = 0; g < READY_GROUPS; g++) begin
        if (g < e / 8) begin
          lower = lower || group_ready[g];
        end
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (i >= (e / 8) * 8 && i < e) begin
          lower = lower || ready[i];
        end
      end
      first_ready[e] = ready[e] && !lower;
    end
  end

  // entries below the staged one
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      below_staged[e] = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (i > e) begin
          below_staged[e] = below_staged[e] || staged_q[i];
        end
      end
    end
  end

  assign lower_ready = |(ready & below_staged);

  // fetch issue: the new segment first, then the staged entry
  assign credit_ok = credit_q != '0;
  assign issue_new = alloc_valid && !new_blocked && credit_ok;
  assign grant_valid = credit_ok && !issue_new && staged_valid_q;
  assign grant = grant_valid ? staged_q : '0;
  assign issue_valid = issue_new || grant_valid;
  assign stage_load = !staged_valid_q || grant_valid || lower_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid_q <= 1'b0;
    end else if (stage_load) begin
      staged_valid_q <= ready != '0;
    end
  end

  // The staged entry needs no reset: the stage loads in every reset cycle, when no entry is held.
  pse_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_q <= first_ready;
  end

  always_comb begin
    held_flow = '0;
    held_dir = 1'b0;
    held_seq = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (staged_q[e]) begin
        held_flow = held_flow | flow_q[e];
        held_dir = held_dir | response_q[e];
      end
    end
    for (int e = 0; e < SLOTS; e++) begin
      if (staged_q[e]) begin
        held_seq = held_seq | seq_q[e];
      end
    end
  end

  assign held_id = encode(staged_q);

  // fetch output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fch_valid <= 1'b0;
    end else begin
      fch_valid <= issue_valid;
    end
  end

  pse_clock_gate u_fetch_gate (
    .clk(clk),
    .enable(issue_valid),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (issue_new) begin
      fch_op <= 1'b0;
      fch_flow <= alloc_flow;
      fch_dir <= alloc_dir;
      fch_seq <= alloc_seq;
      fch_slot <= alloc_slot;
    end else begin
      fch_op <= staged_q[CLEAR];
      fch_flow <= held_flow;
      fch_dir <= held_dir;
      fch_seq <= held_seq;
      fch_slot <= staged_q[CLEAR] ? '0 : SLOT_BITS'(held_id);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_new) begin
      issue_id_q <= ID_BITS'(alloc_slot);
    end else begin
      issue_id_q <= held_id;
    end
  end

  // fetch credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDIT_BITS'(FETCH_QUEUE_DEPTH);
    end else if (credit_return_q && !issue_valid) begin
      credit_q <= credit_q + 1'b1;
    end else if (issue_valid && !credit_return_q) begin
      credit_q <= credit_q - 1'b1;
    end
  end

  // entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic take;
    logic take_issue;
    logic take_request;
    logic take_response;
    logic entry_clk;
    logic [FLOW_BITS-1:0] stored_flow;
    logic stored_response;
    logic [ID_BITS-1:0] stored_older_request;
    logic [ID_BITS-1:0] stored_older_response;

    if (e == CLEAR) begin : g_clear
      assign take = clear_take;
      assign take_issue = 1'b0;
      assign take_request = 1'b1;
      assign take_response = 1'b1;
    end else begin : g_slot
      assign take = alloc_valid && alloc_onehot[e];
      assign take_issue = issue_new;
      assign take_request = alloc_dir == DIR_REQUEST;
      assign take_response = alloc_dir == DIR_RESPONSE;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_q[e] <= 1'b0;
        issued_q[e] <= 1'b0;
      end else if (take) begin
        held_q[e] <= !take_issue;
        issued_q[e] <= take_issue;
      end else if (grant[e]) begin
        held_q[e] <= 1'b0;
        issued_q[e] <= 1'b1;
      end else if (freeing[e]) begin
        held_q[e] <= 1'b0;
        issued_q[e] <= 1'b0;
      end
    end

    // entry fields change only when the entry is taken
    pse_clock_gate u_entry_gate (
      .clk(clk),
      .enable(take),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_flow <= new_flow;
      stored_response <= e != CLEAR && alloc_dir == DIR_RESPONSE;
      stored_older_request <= new_older_request;
      stored_older_response <= new_older_response;
    end

    assign flow_q[e] = stored_flow;
    assign entry_flow[e] = stored_flow;
    assign response_q[e] = stored_response;
    assign older_request_q[e] = stored_older_request;
    assign older_response_q[e] = stored_older_response;

    if (e < SLOTS) begin : g_seq
      logic [SEQ_BITS-1:0] stored_seq;

      always_ff @(posedge entry_clk) begin
        stored_seq <= alloc_seq;
      end

      assign seq_q[e] = stored_seq;
    end

    // youngest busy entry of its flow per direction
    always_ff @(posedge clk) begin
      if (take) begin
        youngest_request_q[e] <= take_request;
        youngest_response_q[e] <= take_response;
      end else begin
        if (freeing[e] || (new_request_kind && older_request_hit[e])) begin
          youngest_request_q[e] <= 1'b0;
        end
        if (freeing[e] || (new_response_kind && older_response_hit[e])) begin
          youngest_response_q[e] <= 1'b0;
        end
      end
    end

    // wait bits
    always_ff @(posedge clk) begin
      if (take) begin
        wait_request_q[e] <= new_wait_request;
        wait_request_issue_q[e] <= new_wait_request_issue;
        wait_response_q[e] <= new_wait_response;
      end else begin
        if (done_valid_q && older_request_q[e] == done_id_q) begin
          wait_request_q[e] <= 1'b0;
        end
        if ((done_valid_q && older_request_q[e] == done_id_q) || (issue_valid_q && older_request_q[e] == issue_id_q)) begin
          wait_request_issue_q[e] <= 1'b0;
        end
        if (done_valid_q && older_response_q[e] == done_id_q) begin
          wait_response_q[e] <= 1'b0;
        end
      end
    end
  end

  assign slot_free = ~busy[SLOTS-1:0];
  assign idle = busy == '0 && credit_q == CREDIT_BITS'(FETCH_QUEUE_DEPTH) && !fch_valid;

endmodule
