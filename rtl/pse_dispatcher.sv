module pse_dispatcher
  import pse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic ing_tvalid,
  output logic ing_tready,
  input  logic [255:0] ing_tdata,
  input  logic [31:0] ing_tkeep,
  input  logic ing_tlast,
  input  logic [43:0] ing_tuser,

  output logic [SEG_BUS_BITS-1:0] seg_bus,
  input  logic [LANES-1:0] seg_credit,

  output logic fch_valid,
  output logic fch_op,
  output logic [FLOW_BITS-1:0] fch_flow,
  output logic fch_dir,
  output logic [SEQ_BITS-1:0] fch_seq,
  output logic [SLOT_BITS-1:0] fch_slot,
  input  logic fch_credit,

  input  logic rep_valid,
  input  logic [SLOT_BITS-1:0] rep_slot,
  input  logic [STATE_BITS-1:0] rep_state,
  input  logic rep_wait,
  input  logic rep_done_valid,
  input  logic [SLOT_BITS-1:0] rep_done_slot,
  input  logic rep_done_clear,

  input  logic run,
  input  logic [5:0] min_free,
  input  logic clearing,

  input  logic clear_valid,
  input  logic [FLOW_BITS-1:0] clear_flow,
  output logic clear_ready,

  output logic count_segment,
  output logic count_discarded,
  output logic count_framing,
  output logic count_oversize,
  output logic idle
);

  localparam int ENTRIES = SLOTS + 1;
  localparam int BEAT_BYTES = 16;
  localparam int BYTE_BITS = 5;
  localparam int CHUNK_BITS = 23;
  localparam int BEAT_COUNT_BITS = $clog2(MAX_SEGMENT_BYTES / 32);

  typedef struct packed {
    logic [43:0] user;
    logic last;
    logic [31:0] keep;
    logic [255:0] data;
  } beat_t;

  // length of the run of ones from bit 0
  function automatic logic [BYTE_BITS-1:0] run_length(input logic [BEAT_BYTES-1:0] keep);
    logic [BYTE_BITS-1:0] length;
    length = BYTE_BITS'(BEAT_BYTES);
    for (int i = BEAT_BYTES - 1; i >= 0; i--) begin
      if (!keep[i]) begin
        length = BYTE_BITS'(i);
      end
    end
    return length;
  endfunction

  // ingress register and skid buffer
  beat_t port_beat;
  beat_t skid_q;
  beat_t head_q;
  logic skid_valid_q;
  logic head_valid_q;
  logic ready_q;
  logic accept;
  logic advance;
  logic head_load;
  logic skid_valid_next;
  logic head_clk;
  logic skid_clk;

  // head beat fields
  logic start;
  logic last;
  logic [FLOW_BITS-1:0] flow;
  logic dir;
  logic [SEQ_BITS-1:0] seq;
  logic [BYTE_BITS-1:0] low_bytes;
  logic [BYTE_BITS-1:0] high_bytes;
  logic has_high;
  logic has_bytes;
  logic [CHUNK_BITS-1:0] first_chunk;
  logic [CHUNK_BITS-1:0] second_chunk;

  // segment state
  logic in_segment_q;
  logic bus_open_q;
  logic phase_q;
  logic [BEAT_COUNT_BITS-1:0] beat_count_q;
  logic oversize_q;
  logic [LANE_BITS-1:0] lane_q;
  logic in_segment_next;
  logic bus_open_next;
  logic phase_next;
  logic [BEAT_COUNT_BITS-1:0] beat_count_next;
  logic oversize_next;

  // beat decision
  logic emit;
  logic emit_take;
  logic emit_sop;
  logic emit_eop;
  logic [BYTE_BITS-1:0] emit_bytes;
  logic [CHUNK_BITS-1:0] emit_chunk;
  logic [LANE_BITS-1:0] emit_lane;
  logic alloc;
  logic framing;
  logic discard;
  logic oversize;

  // lane choice and slots
  logic [LANES-1:0] has_word;
  logic best_valid;
  logic [SLOT_BITS-1:0] best_slot;
  logic [SLOTS-1:0] best_onehot;
  logic [LANE_BITS-1:0] best_lane;
  logic lane_word;
  logic alloc_ok;
  logic clear_free;
  logic [SLOTS-1:0] slot_free;
  logic slots_idle;

  // flow clear and the slot entries' flow compare
  logic clear_take;
  logic clear_take_q;
  logic [FLOW_BITS-1:0] clear_flow_q;
  logic [ENTRIES-1:0] entry_match_q;
  logic [ENTRIES-1:0] skid_match_q;
  logic [ENTRIES-1:0][FLOW_BITS-1:0] entry_flow;
  logic [FLOW_BITS-1:0] port_flow;
  logic [FLOW_BITS-1:0] held_flow;
  logic [FLOW_BITS-1:0] new_flow;
  logic new_port_match;
  logic new_skid_match;
  logic new_held_match;

  // segment bus register
  logic bus_clk;
  logic [127:0] bus_data_q;
  logic bus_dat_valid_q;
  logic [LANE_BITS-1:0] bus_lane_q;
  logic bus_sop_q;
  logic bus_eop_q;
  logic [BYTE_BITS-1:0] bus_bytes_q;
  logic [CHUNK_BITS-1:0] bus_chunk_q;
  logic bus_start_valid_q;
  logic [SLOT_BITS-1:0] bus_start_slot_q;
  logic [STATE_BITS-1:0] bus_start_state_q;
  logic bus_start_wait_q;

  assign port_beat.user = ing_tuser;
  assign port_beat.last = ing_tlast;
  assign port_beat.keep = ing_tkeep;
  assign port_beat.data = ing_tdata;

  assign accept = ing_tvalid && ready_q;
  assign head_load = !head_valid_q || advance;
  assign skid_valid_next = !head_load && (skid_valid_q || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid_q <= skid_valid_q || accept;
      end
      skid_valid_q <= skid_valid_next;
      ready_q <= run && !clearing && !skid_valid_next;
    end
  end

  pse_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  pse_clock_gate u_skid_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= skid_valid_q ? skid_q : port_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= port_beat;
  end

  assign ing_tready = ready_q;

  // head beat decode
  assign start = head_q.user[43];
  assign last = head_q.last;
  assign flow = head_q.user[9:0];
  assign dir = head_q.user[10];
  assign seq = head_q.user[42:11];
  assign low_bytes = last ? run_length(head_q.keep[15:0]) : BYTE_BITS'(BEAT_BYTES);
  assign high_bytes = !last ? BYTE_BITS'(BEAT_BYTES)
                    : &head_q.keep[15:0] ? run_length(head_q.keep[31:16])
                    : '0;
  assign has_high = !last || &head_q.keep[16:0];
  assign has_bytes = !last || head_q.keep[0];
  assign first_chunk = seq[CHUNK_BITS-1:0];
  assign second_chunk = {3'b000, seq[31:23], dir, flow};

  // lane choice
  assign best_lane = best_slot[SLOT_BITS-1:1];
  assign lane_word = has_word[lane_q];
  assign alloc_ok = best_valid && !clear_take_q;

  // One bus beat per cycle. Every ingress beat starts on an even beat of its segment, so its
  // first half (and the empty beat that closes a segment) starts a payload word and needs a
  // free word of the lane.
  always_comb begin
    emit = 1'b0;
    emit_take = 1'b0;
    emit_sop = 1'b0;
    emit_eop = 1'b0;
    emit_bytes = '0;
    emit_chunk = '0;
    emit_lane = lane_q;
    alloc = 1'b0;
    advance = 1'b0;
    framing = 1'b0;
    discard = 1'b0;
    oversize = 1'b0;
    in_segment_next = in_segment_q;
    bus_open_next = bus_open_q;
    phase_next = phase_q;
    beat_count_next = beat_count_q;
    oversize_next = oversize_q;

    if (head_valid_q) begin
      if (phase_q) begin
        // second half of the beat
        emit = 1'b1;
        advance = 1'b1;
        phase_next = 1'b0;
        emit_bytes = high_bytes;
        if (start) begin
          emit_chunk = second_chunk;
        end
        if (last) begin
          emit_eop = 1'b1;
          in_segment_next = 1'b0;
          bus_open_next = 1'b0;
        end else begin
          beat_count_next = beat_count_q + 1'b1;
          // segment cut at the maximum length, the rest is dropped up to tlast
          if (&beat_count_q) begin
            emit_eop = 1'b1;
            bus_open_next = 1'b0;
          end
        end
      end else if (start && in_segment_q && bus_open_q) begin
        // framing error: close the open segment with an empty beat
        if (lane_word) begin
          emit = 1'b1;
          emit_take = 1'b1;
          emit_eop = 1'b1;
          framing = 1'b1;
          in_segment_next = 1'b0;
          bus_open_next = 1'b0;
        end
      end else if (start && in_segment_q) begin
        // framing error after a cut segment
        framing = 1'b1;
        in_segment_next = 1'b0;
      end else if (start) begin
        // new segment
        if (alloc_ok) begin
          alloc = 1'b1;
          emit = 1'b1;
          emit_take = 1'b1;
          emit_sop = 1'b1;
          emit_lane = best_lane;
          emit_bytes = low_bytes;
          emit_chunk = first_chunk;
          in_segment_next = 1'b1;
          bus_open_next = 1'b1;
          phase_next = 1'b1;
          beat_count_next = '0;
          oversize_next = 1'b0;
        end
      end else if (!in_segment_q) begin
        discard = 1'b1;
        advance = 1'b1;
      end else if (!bus_open_q) begin
        // rest of an oversize segment
        advance = 1'b1;
        if (last) begin
          in_segment_next = 1'b0;
        end
        if (has_bytes && !oversize_q) begin
          oversize = 1'b1;
          oversize_next = 1'b1;
        end
      end else if (lane_word) begin
        // first half of a data beat
        emit = 1'b1;
        emit_take = 1'b1;
        emit_bytes = low_bytes;
        if (!has_high) begin
          emit_eop = 1'b1;
          advance = 1'b1;
          in_segment_next = 1'b0;
          bus_open_next = 1'b0;
        end else begin
          phase_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_segment_q <= 1'b0;
      bus_open_q <= 1'b0;
      phase_q <= 1'b0;
    end else begin
      in_segment_q <= in_segment_next;
      bus_open_q <= bus_open_next;
      phase_q <= phase_next;
    end
  end

  always_ff @(posedge clk) begin
    beat_count_q <= beat_count_next;
    oversize_q <= oversize_next;
    if (alloc) begin
      lane_q <= best_lane;
    end
  end

  // counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_segment <= 1'b0;
      count_discarded <= 1'b0;
      count_framing <= 1'b0;
      count_oversize <= 1'b0;
    end else begin
      count_segment <= alloc;
      count_discarded <= discard;
      count_framing <= framing;
      count_oversize <= oversize;
    end
  end

  // A posted flow clear takes its slot entry in the cycle after the handshake. No segment is
  // allocated in that cycle, so the entries need only a registered select for the new flow.
  assign clear_ready = clear_free && !clear_take_q;
  assign clear_take = clear_valid && clear_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_take_q <= 1'b0;
    end else begin
      clear_take_q <= clear_take;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_take) begin
      clear_flow_q <= clear_flow;
    end
  end

  // Each slot entry's flow is compared a cycle ahead with the next new entry's flow, so that an
  // allocation finds its older entries in flops and still registers its fetch in the same cycle.
  // The compare sits beside the ingress pins, and a beat from the port meets no select before it.
  // The late head load only chooses among results. With ready_q high the skid buffer is empty.
  assign port_flow = port_beat.user[9:0];
  assign held_flow = clear_take ? clear_flow : flow;
  assign new_flow = clear_take_q ? clear_flow_q : flow;
  assign new_port_match = new_flow == port_flow;
  assign new_skid_match = new_flow == skid_q.user[9:0];
  assign new_held_match = new_flow == held_flow;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_match
    logic taken;
    logic port_compare;
    logic port_match;
    logic skid_match;
    logic held_match;
    logic from_port;
    logic other_match;

    // an entry taken in this cycle is compared by the flow it stores
    if (e == SLOTS) begin : g_clear
      assign taken = clear_take_q;
    end else begin : g_slot
      assign taken = alloc && best_onehot[e];
    end

    assign port_compare = entry_flow[e] == port_flow;
    assign port_match = taken ? new_port_match : port_compare;
    assign skid_match = taken ? new_skid_match : skid_match_q[e];
    assign held_match = taken ? new_held_match : entry_flow[e] == held_flow;

    // the port's compare comes last
    assign from_port = head_load && !clear_take && ready_q && !taken;
    assign other_match = !head_load || clear_take ? held_match
                       : ready_q ? new_port_match
                       : skid_match;

    always_ff @(posedge clk) begin
      entry_match_q[e] <= from_port ? port_compare : other_match;
    end

    always_ff @(posedge clk) begin
      skid_match_q[e] <= accept ? port_match : skid_match;
    end
  end

  // segment bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_dat_valid_q <= 1'b0;
      bus_start_valid_q <= 1'b0;
    end else begin
      bus_dat_valid_q <= emit;
      bus_start_valid_q <= rep_valid;
    end
  end

  pse_clock_gate u_bus_gate (
    .clk(clk),
    .enable(emit),
    .test_enable(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_data_q <= phase_q ? head_q.data[255:128] : head_q.data[127:0];
    bus_lane_q <= emit_lane;
    bus_sop_q <= emit_sop;
    bus_eop_q <= emit_eop;
    bus_bytes_q <= emit_bytes;
    bus_chunk_q <= emit_chunk;
  end

  always_ff @(posedge clk) begin
    if (rep_valid) begin
      bus_start_slot_q <= rep_slot;
      bus_start_state_q <= rep_state;
      bus_start_wait_q <= rep_wait;
    end
  end

  assign seg_bus = {bus_start_wait_q, bus_start_state_q, bus_start_slot_q, bus_start_valid_q, bus_chunk_q,
                    bus_bytes_q, bus_eop_q, bus_sop_q, bus_lane_q, bus_dat_valid_q, bus_data_q};

  pse_dispatcher_lanes u_lanes (
    .clk(clk),
    .rst_n(rst_n),
    .seg_credit(seg_credit),
    .slot_free(slot_free),
    .min_free(min_free),
    .take_valid(emit_take),
    .take_lane(emit_lane),
    .alloc_valid(alloc),
    .alloc_lane(best_lane),
    .has_word(has_word),
    .best_valid(best_valid),
    .best_slot(best_slot),
    .best_onehot(best_onehot)
  );

  pse_dispatcher_slots u_slots (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .alloc_valid(alloc),
    .alloc_slot(best_slot),
    .alloc_onehot(best_onehot),
    .alloc_flow(flow),
    .alloc_dir(dir),
    .alloc_seq(seq),
    .entry_match(entry_match_q),
    .entry_flow(entry_flow),
    .clear_take(clear_take_q),
    .clear_take_flow(clear_flow_q),
    .clear_free(clear_free),
    .slot_free(slot_free),
    .idle(slots_idle),
    .fch_valid(fch_valid),
    .fch_op(fch_op),
    .fch_flow(fch_flow),
    .fch_dir(fch_dir),
    .fch_seq(fch_seq),
    .fch_slot(fch_slot),
    .fch_credit(fch_credit),
    .rep_done_valid(rep_done_valid),
    .rep_done_slot(rep_done_slot),
    .rep_done_clear(rep_done_clear)
  );

  assign idle = !head_valid_q && !skid_valid_q && !in_segment_q && slots_idle;

endmodule
