module pse_condition_pipeline
  import pse_pkg::*;
#(
  parameter int ROW_BITS = ROW_CLEAR_ON_SAVE + 1,
  parameter int FETCH_BITS = 1 + FLOW_BITS + 1 + SEQ_BITS + SLOT_BITS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clearing,

  // input queues
  input  logic fetch_valid,
  input  logic [FETCH_BITS-1:0] fetch_data,
  output logic fetch_take,
  input  logic [TILES-1:0] event_valid,
  input  logic [EVENT_BITS*TILES-1:0] event_data,
  output logic [TILES-1:0] event_take,

  // signature table and initial states
  output logic [STATE_BITS-1:0] lookup_state,
  input  logic lookup_enable,
  input  logic lookup_response,
  input  logic lookup_needs,
  input  logic [5:0] lookup_id,
  input  logic [4:0] lookup_required,
  input  logic [STATE_BITS-1:0] init_request,
  input  logic [STATE_BITS-1:0] init_response,

  // pending valid bits and flow tags
  output logic [FLOW_BITS-1:0] pending_lookup_flow,
  input  logic [PENDING_ENTRIES-1:0] pending_match,
  output logic pending_release,
  output logic [5:0] pending_index,
  output logic [FLOW_BITS-1:0] pending_flow,
  input  logic pending_full,
  input  logic [5:0] pending_free,
  output logic pending_tag_write,
  output logic pending_insert,

  // pending payload register file
  output logic file_write_enable,
  output logic [5:0] file_write_addr,
  output logic [63:0] file_write_data,
  output logic file_read_enable,
  output logic [5:0] file_read_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] file_read_data,
  // verilator lint_on UNUSEDSIGNAL

  // flow-state banks
  output logic bank_read,
  output logic [1:0] bank_read_bank,
  output logic [7:0] bank_read_row,
  output logic bank_write,
  output logic [1:0] bank_write_bank,
  output logic [7:0] bank_write_row,
  output logic [ROW_BITS-1:0] bank_write_data,
  input  logic [ROW_BITS*4-1:0] bank_rdata,

  // results
  output logic rep_valid,
  output logic [SLOT_BITS-1:0] rep_slot,
  output logic [STATE_BITS-1:0] rep_state,
  output logic rep_wait,
  output logic rep_done_valid,
  output logic [SLOT_BITS-1:0] rep_done_slot,
  output logic rep_done_clear,
  output logic [2:0] count,
  output logic verdict_push,
  output logic [VERDICT_BITS-1:0] verdict_data,
  input  logic output_full,

  output logic busy
);

  localparam int PAYLOAD_BITS = VRD_PENDING;
  localparam logic [1:0] SOURCE_BANK = 2'd0;
  localparam logic [1:0] SOURCE_WRITE = 2'd1;
  localparam logic [1:0] SOURCE_HOLD = 2'd2;

  // arbiter outputs
  logic arbiter_enable;
  logic op_valid;
  logic op_fetch;
  logic op_clear;
  logic op_accept;
  logic op_save;
  logic [FLOW_BITS-1:0] op_flow;
  logic op_dir;
  logic [SEQ_BITS-1:0] op_seq;
  logic [STATE_BITS-1:0] op_state;
  logic [TIME_BITS-1:0] op_time;
  logic op_wait;
  logic [SLOT_BITS-1:0] op_slot;

  // read stage
  logic r_valid_q;
  logic r_fetch_q;
  logic r_clear_q;
  logic r_accept_q;
  logic r_save_q;
  logic [FLOW_BITS-1:0] r_flow_q;
  logic r_dir_q;
  logic [SEQ_BITS-1:0] r_seq_q;
  logic [STATE_BITS-1:0] r_state_q;
  logic [TIME_BITS-1:0] r_time_q;
  logic r_wait_q;
  logic [SLOT_BITS-1:0] r_slot_q;
  logic same_decide;
  logic same_write;
  logic port_busy;
  logic r_moves;
  logic r_load;

  // decide stage
  logic d_valid_q;
  logic d_fetch_q;
  logic d_clear_q;
  logic d_accept_q;
  logic d_save_q;
  logic [FLOW_BITS-1:0] d_flow_q;
  logic d_dir_q;
  logic [SEQ_BITS-1:0] d_seq_q;
  logic [STATE_BITS-1:0] d_state_q;
  logic [TIME_BITS-1:0] d_time_q;
  logic d_wait_q;
  logic [SLOT_BITS-1:0] d_slot_q;
  logic d_request_sig_q;
  logic d_response_sig_q;
  logic d_needs_q;
  logic [5:0] d_id_q;
  logic [4:0] d_required_q;
  logic [1:0] d_source_q;
  logic [3:0] d_bank_q;
  logic [ROW_BITS-1:0] hold_q;
  logic [ROW_BITS-1:0] bank_entry;
  logic [ROW_BITS-1:0] early_entry;
  logic [ROW_BITS-1:0] entry;
  logic bank_request_equal;
  logic bank_response_equal;
  logic early_request_equal;
  logic early_response_equal;
  logic seq_equal;
  logic r_request_save;
  logic [PENDING_ENTRIES-1:0] d_pending_q;
  logic d_pending_any_q;
  logic d_forward_q;
  logic [PENDING_ENTRIES-1:0] forward_bits;
  logic [PENDING_ENTRIES-1:0] pending_bits;
  logic [PENDING_ENTRIES-1:0] pending_left;
  // verilator lint_off UNUSEDSIGNAL
  logic pending_found;
  // verilator lint_on UNUSEDSIGNAL
  logic replay_needed;
  logic d_moves;
  logic d_replay;
  logic [PAYLOAD_BITS-1:0] d_payload;
  logic payload_in_write;

  // decision
  logic [ROW_BITS-1:0] row_next;
  logic writes;
  logic [STATE_BITS-1:0] reply_state;
  logic reply_wait;
  logic mismatch;
  logic verdict;
  logic drop_nomatch;
  logic drop_full;
  logic insert;

  // write-back stage
  logic w_valid_q;
  logic w_writes_q;
  logic [FLOW_BITS-1:0] w_flow_q;
  logic [ROW_BITS-1:0] w_row_q;
  logic w_verdict_q;
  logic w_replay_q;
  logic w_insert_q;
  logic [5:0] w_index_q;
  logic [PAYLOAD_BITS-1:0] w_payload_q;
  logic w_from_file_q;
  logic w_mismatch_q;
  logic w_drop_nomatch_q;
  logic w_drop_full_q;
  logic stall;
  logic w_leaves;
  logic [PAYLOAD_BITS-1:0] w_payload;
  logic replay_verdict;

  // results
  logic rep_valid_q;
  logic [SLOT_BITS-1:0] rep_slot_q;
  logic [STATE_BITS-1:0] rep_state_q;
  logic rep_wait_q;
  logic done_valid_q;
  logic [SLOT_BITS-1:0] done_slot_q;
  logic done_clear_q;
  logic [2:0] count_q;

  // The whole pipeline stops while write-back holds a verdict, or a replay that may be one, and the output is full.
  assign stall = w_valid_q && (w_verdict_q || w_replay_q) && output_full;

  // arbitration: a replaying save holds the decide stage, so it goes ahead of every queue
  assign r_load = !r_valid_q || r_moves;
  assign arbiter_enable = r_load && !stall && !clearing;

  pse_condition_arbiter #(
    .FETCH_BITS(FETCH_BITS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .enable(arbiter_enable),
    .fetch_valid(fetch_valid),
    .fetch_data(fetch_data),
    .fetch_take(fetch_take),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_take(event_take),
    .op_valid(op_valid),
    .op_fetch(op_fetch),
    .op_clear(op_clear),
    .op_accept(op_accept),
    .op_save(op_save),
    .op_flow(op_flow),
    .op_dir(op_dir),
    .op_seq(op_seq),
    .op_state(op_state),
    .op_time(op_time),
    .op_wait(op_wait),
    .op_slot(op_slot)
  );

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
    end else if (r_load && !stall) begin
      r_valid_q <= op_valid && !clearing;
    end
  end

  always_ff @(posedge clk) begin
    if (arbiter_enable && op_valid) begin
      r_fetch_q <= op_fetch;
      r_clear_q <= op_clear;
      r_accept_q <= op_accept;
      r_save_q <= op_save;
      r_flow_q <= op_flow;
      r_dir_q <= op_dir;
      r_seq_q <= op_seq;
      r_state_q <= op_state;
      r_time_q <= op_time;
      r_wait_q <= op_wait;
      r_slot_q <= op_slot;
    end
  end

  // The row comes from the decide stage's result, else from write-back, else from the bank. A read waits while
  // write-back writes another row of its bank.
  assign same_decide = d_valid_q && d_flow_q == r_flow_q;
  assign same_write = w_valid_q && !w_replay_q && w_flow_q == r_flow_q;
  assign port_busy = w_valid_q && w_writes_q && w_flow_q[1:0] == r_flow_q[1:0];
  assign r_moves = r_valid_q && !stall && (!d_valid_q || d_moves) && (same_decide || same_write || !port_busy);

  assign bank_read = r_valid_q && !same_decide && !same_write && !port_busy;
  assign bank_read_bank = r_flow_q[1:0];
  assign bank_read_row = r_flow_q[FLOW_BITS-1:2];

  assign lookup_state = r_state_q;

  // decide stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid_q <= 1'b0;
    end else if (r_moves) begin
      d_valid_q <= 1'b1;
    end else if (d_moves) begin
      d_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (r_moves) begin
      d_fetch_q <= r_fetch_q;
      d_clear_q <= r_clear_q;
      d_accept_q <= r_accept_q;
      d_save_q <= r_save_q;
      d_flow_q <= r_flow_q;
      d_dir_q <= r_dir_q;
      d_seq_q <= r_seq_q;
      d_state_q <= r_state_q;
      d_time_q <= r_time_q;
      d_wait_q <= r_wait_q;
      d_slot_q <= r_slot_q;
      d_request_sig_q <= r_accept_q && lookup_enable && !lookup_response && r_dir_q == DIR_REQUEST;
      d_response_sig_q <= r_accept_q && lookup_enable && lookup_response && r_dir_q == DIR_RESPONSE;
      d_needs_q <= lookup_needs;
      d_id_q <= lookup_id;
      d_required_q <= lookup_required;
    end
  end

  // The bank select is kept one-hot apart from the flow, whose low bits also fan out to every pending tag.
  always_ff @(posedge clk) begin
    if (r_moves) begin
      d_bank_q <= 4'(1) << r_flow_q[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (r_moves) begin
      if (same_decide) begin
        d_source_q <= SOURCE_WRITE;
      end else if (same_write) begin
        d_source_q <= SOURCE_HOLD;
      end else begin
        d_source_q <= SOURCE_BANK;
      end
    end else if (d_valid_q && !d_moves) begin
      d_source_q <= SOURCE_HOLD;
    end
  end

  // bank read data lasts one cycle, so a decide stage that does not move keeps its row here
  always_ff @(posedge clk) begin
    if (r_moves && !same_decide && same_write) begin
      hold_q <= w_row_q;
    end else if (d_valid_q && !d_moves) begin
      hold_q <= entry;
    end
  end

  // The saved sequence is compared with the bank word and with the flop sources in parallel, and the result is
  // merged afterwards, to keep the row select out of the macro's read path.
  always_comb begin
    bank_entry = '0;
    for (int b = 0; b < 4; b++) begin
      bank_entry = bank_entry | (bank_rdata[ROW_BITS*b +: ROW_BITS] & {ROW_BITS{d_bank_q[b]}});
    end
  end

  assign early_entry = d_source_q == SOURCE_WRITE ? w_row_q : hold_q;
  assign entry = d_source_q == SOURCE_BANK ? bank_entry : early_entry;

  assign bank_request_equal = bank_entry[ROW_REQ_SEQ +: SEQ_BITS] == d_seq_q;
  assign bank_response_equal = bank_entry[ROW_RSP_SEQ +: SEQ_BITS] == d_seq_q;
  assign early_request_equal = early_entry[ROW_REQ_SEQ +: SEQ_BITS] == d_seq_q;
  assign early_response_equal = early_entry[ROW_RSP_SEQ +: SEQ_BITS] == d_seq_q;

  always_comb begin
    if (d_source_q == SOURCE_BANK) begin
      seq_equal = d_dir_q ? bank_response_equal : bank_request_equal;
    end else begin
      seq_equal = d_dir_q ? early_response_equal : early_request_equal;
    end
  end

  pse_condition_decide #(
    .ROW_BITS(ROW_BITS)
  ) u_decide (
    .entry(entry),
    .seq_equal(seq_equal),
    .fetch(d_fetch_q),
    .clear(d_clear_q),
    .accept(d_accept_q),
    .save(d_save_q),
    .dir(d_dir_q),
    .seq(d_seq_q),
    .state(d_state_q),
    .wait_flag(d_wait_q),
    .request_signature(d_request_sig_q),
    .response_signature(d_response_sig_q),
    .needs_request(d_needs_q),
    .match_index(d_id_q[4:0]),
    .required(d_required_q),
    .init_request(init_request),
    .init_response(init_response),
    .full(pending_full),
    .row_next(row_next),
    .writes(writes),
    .reply_state(reply_state),
    .reply_wait(reply_wait),
    .mismatch(mismatch),
    .verdict(verdict),
    .drop_nomatch(drop_nomatch),
    .drop_full(drop_full),
    .insert(insert)
  );

  // The pending entries of a request save's flow are found in the read stage and kept here as a vector, so the
  // 64-entry tag compare stays off the decide stage's move. An entry inserted by the operation ahead, which
  // leaves for write-back as the save arrives, is added from write-back's index in the save's first cycle.
  assign pending_lookup_flow = r_flow_q;
  assign r_request_save = r_save_q && r_dir_q == DIR_REQUEST;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      d_pending_any_q <= 1'b0;
      d_forward_q <= 1'b0;
    end else if (r_moves) begin
      d_pending_any_q <= r_request_save && pending_match != '0;
      d_forward_q <= r_request_save && same_decide && pending_insert;
    end else if (d_replay) begin
      d_pending_any_q <= pending_left != '0;
      d_forward_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      d_pending_q <= '0;
    end else if (r_moves) begin
      d_pending_q <= r_request_save ? pending_match : '0;
    end else if (d_replay) begin
      d_pending_q <= pending_left;
    end
  end

  assign forward_bits = d_forward_q ? PENDING_ENTRIES'(1) << w_index_q : '0;
  assign pending_bits = d_pending_q | forward_bits;

  pse_condition_lowest #(
    .WIDTH(PENDING_ENTRIES)
  ) u_replay (
    .bits(pending_bits),
    .found(pending_found),
    .index(pending_index)
  );

  assign pending_left = pending_bits & ~(PENDING_ENTRIES'(1) << pending_index);

  // A request save with pending entries of its flow stays here and replays one entry per cycle, lowest index
  // first. Everything behind it waits.
  assign pending_flow = d_flow_q;
  assign replay_needed = d_pending_any_q || d_forward_q;
  assign d_moves = d_valid_q && !stall && !replay_needed;
  assign d_replay = d_valid_q && !stall && replay_needed;

  assign pending_release = d_replay;
  assign pending_insert = d_moves && insert;
  assign pending_tag_write = d_valid_q && d_response_sig_q;

  assign file_read_enable = d_replay;
  assign file_read_addr = pending_index;

  assign d_payload = {d_needs_q ? d_required_q : 5'd0, d_id_q, d_flow_q, d_time_q, d_seq_q};

  // the entry written by write-back in this cycle cannot be read back yet, so its payload stays in the stage
  assign payload_in_write = w_valid_q && w_insert_q && w_index_q == pending_index;

  // write-back stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
    end else if (!stall) begin
      w_valid_q <= d_moves || d_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (d_moves) begin
      w_writes_q <= writes;
      w_flow_q <= d_flow_q;
      w_row_q <= row_next;
      w_verdict_q <= verdict;
      w_replay_q <= 1'b0;
      w_insert_q <= insert;
      w_index_q <= pending_free;
      w_payload_q <= d_payload;
      w_from_file_q <= 1'b0;
      w_mismatch_q <= mismatch;
      w_drop_nomatch_q <= drop_nomatch;
      w_drop_full_q <= drop_full;
    end else if (d_replay) begin
      w_writes_q <= 1'b0;
      w_flow_q <= d_flow_q;
      w_row_q <= entry;
      w_verdict_q <= 1'b0;
      w_replay_q <= 1'b1;
      w_insert_q <= 1'b0;
      w_from_file_q <= !payload_in_write;
      w_mismatch_q <= 1'b0;
      w_drop_nomatch_q <= 1'b0;
      w_drop_full_q <= 1'b0;
    end else if (stall && w_from_file_q) begin
      w_payload_q <= file_read_data[PAYLOAD_BITS-1:0];
      w_from_file_q <= 1'b0;
    end
  end

  assign w_leaves = w_valid_q && !stall;
  assign w_payload = w_from_file_q ? file_read_data[PAYLOAD_BITS-1:0] : w_payload_q;

  // a replay is decided with the match bits that its save found, carried in the stage's row
  assign replay_verdict = w_row_q[ROW_MATCH + 32'(w_payload[VRD_REQ_SIG +: 5])];

  assign bank_write = w_valid_q && w_writes_q;
  assign bank_write_bank = w_flow_q[1:0];
  assign bank_write_row = w_flow_q[FLOW_BITS-1:2];
  assign bank_write_data = w_row_q;

  assign file_write_enable = w_valid_q && w_insert_q;
  assign file_write_addr = w_index_q;
  assign file_write_data = {{(64 - PAYLOAD_BITS){1'b0}}, w_payload_q};

  assign verdict_push = w_leaves && (w_verdict_q || (w_replay_q && replay_verdict));
  assign verdict_data = {2'b00, w_replay_q, w_payload};

  // replies and done reports leave as the operation enters write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rep_valid_q <= 1'b0;
      done_valid_q <= 1'b0;
      done_clear_q <= 1'b0;
      count_q <= '0;
    end else begin
      rep_valid_q <= d_moves && d_fetch_q;
      done_valid_q <= d_moves && (d_save_q || d_clear_q);
      done_clear_q <= d_moves && d_clear_q;
      count_q[0] <= w_leaves && w_mismatch_q;
      count_q[1] <= w_leaves && (w_drop_nomatch_q || (w_replay_q && !replay_verdict));
      count_q[2] <= w_leaves && w_drop_full_q;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid_q && d_fetch_q) begin
      rep_slot_q <= d_slot_q;
      rep_state_q <= reply_state;
      rep_wait_q <= reply_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid_q && (d_save_q || d_clear_q)) begin
      done_slot_q <= d_clear_q ? '0 : d_slot_q;
    end
  end

  assign rep_valid = rep_valid_q;
  assign rep_slot = rep_slot_q;
  assign rep_state = rep_state_q;
  assign rep_wait = rep_wait_q;
  assign rep_done_valid = done_valid_q;
  assign rep_done_slot = done_slot_q;
  assign rep_done_clear = done_clear_q;
  assign count = count_q;

  assign busy = r_valid_q || d_valid_q || w_valid_q;

endmodule
