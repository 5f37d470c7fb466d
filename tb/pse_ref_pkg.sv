package pse_ref_pkg;

  import pse_pkg::*;

  localparam int FLOWS = 1 << FLOW_BITS;

  // expected verdict
  typedef struct {
    logic [31:0] seq;
    int flow;
    int signature;
    int required;
    bit may_pend;
    bit must_pend;
    bit optional;
  } verdict_t;

  // configuration seen by the lanes and the condition unit
  logic [31:0] class_row [LANES][256];
  bit class_known [LANES][256];
  logic [63:0] transition_row [LANES][256];
  bit transition_known [LANES][256];
  logic [31:0] sig_table [64];
  logic [31:0] init_state;

  // flow rows
  logic [5:0] req_state [FLOWS];
  logic [31:0] req_next [FLOWS];
  bit req_valid [FLOWS];
  logic [5:0] rsp_state [FLOWS];
  logic [31:0] rsp_next [FLOWS];
  bit rsp_valid [FLOWS];
  bit restarted [FLOWS];
  logic [31:0] match_bits [FLOWS];

  // match bits that every later response fetch is certain to see
  logic [31:0] certain_bits [FLOWS];

  // per-flow overrides for directed cases
  int pend_rule [FLOWS];
  int pend_limit [FLOWS];
  int pend_used [FLOWS];

  // dispatcher framing
  bit seg_open;
  bit seg_cut;
  int seg_flow;
  bit seg_dir;
  logic [31:0] seg_start;
  int seg_count;
  logic [5:0] seg_state;

  // counters since the last core reset or counter clear
  int unsigned cnt_segments;
  int unsigned cnt_discarded;
  int unsigned cnt_framing;
  int unsigned cnt_oversize;
  int unsigned cnt_verdicts;
  int unsigned cnt_mismatch;
  int unsigned cnt_nomatch;
  int unsigned cnt_pend_full;
  bit pending_overflow;

  // statistics
  longint unsigned stat_bytes;
  longint unsigned stat_accepts;
  longint unsigned stat_segments;

  // scoreboard
  verdict_t expected [FLOWS][$];
  int expected_total;
  verdict_t orphans [$];
  bit errors_seen;
  int error_count;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR: %s", text);
  endfunction

  function automatic int run_of_ones(logic [31:0] keep);
    int n;
    n = 0;
    while (n < 32 && keep[n] === 1'b1)
      n++;
    return n;
  endfunction

  // byte class as the lane sees it
  function automatic logic [4:0] byte_class(logic [7:0] value, bit dir);
    logic [31:0] row;
    row = class_row[0][value];
    return dir ? row[12:8] : row[4:0];
  endfunction

  function automatic logic [7:0] transition_entry(logic [5:0] state, logic [4:0] cls);
    logic [63:0] row;
    row = transition_row[0][{state, cls[4:3]}];
    return row[8 * cls[2:0] +: 8];
  endfunction

  // every lane must hold the same row for every row the traffic can read
  function automatic bit lanes_uniform(output string text);
    for (int lane = 1; lane < LANES; lane++) begin
      for (int row = 0; row < 256; row++) begin
        if (class_known[0][row] && (!class_known[lane][row] || class_row[lane][row] !== class_row[0][row])) begin
          text = $sformatf("class map row %0d differs in lane %0d", row, lane);
          return 0;
        end
        if (transition_known[0][row] && (!transition_known[lane][row] || transition_row[lane][row] !== transition_row[0][row])) begin
          text = $sformatf("transition row %0d differs in lane %0d", row, lane);
          return 0;
        end
      end
    end
    text = "";
    return 1;
  endfunction

  function automatic void clear_row(int flow);
    req_state[flow] = '0;
    req_next[flow] = '0;
    req_valid[flow] = 0;
    rsp_state[flow] = '0;
    rsp_next[flow] = '0;
    rsp_valid[flow] = 0;
    restarted[flow] = 0;
    match_bits[flow] = '0;
    certain_bits[flow] = '0;
  endfunction

  function automatic void clear_counters();
    cnt_segments = 0;
    cnt_discarded = 0;
    cnt_framing = 0;
    cnt_oversize = 0;
    cnt_verdicts = 0;
    cnt_mismatch = 0;
    cnt_nomatch = 0;
    cnt_pend_full = 0;
  endfunction

  function automatic void clear_all_rows();
    for (int f = 0; f < FLOWS; f++)
      clear_row(f);
  endfunction

  // lane tables survive; everything in the core returns to reset
  function automatic void core_reset();
    clear_all_rows();
    clear_counters();
    pending_overflow = 0;
    for (int n = 0; n < 64; n++)
      sig_table[n] = '0;
    init_state = '0;
    seg_open = 0;
    seg_cut = 0;
    for (int f = 0; f < FLOWS; f++) begin
      while (expected[f].size() > 0) begin
        verdict_t v;
        v = expected[f].pop_front();
        v.optional = 1;
        orphans.push_back(v);
      end
    end
    expected_total = 0;
  endfunction

  function automatic void forget_orphans();
    orphans.delete();
  endfunction

  function automatic void power_on();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < 256; row++) begin
        class_known[lane][row] = 0;
        transition_known[lane][row] = 0;
        class_row[lane][row] = 'x;
        transition_row[lane][row] = 'x;
      end
    end
    for (int f = 0; f < FLOWS; f++) begin
      pend_rule[f] = 0;
      pend_limit[f] = -1;
      pend_used[f] = 0;
    end
    errors_seen = 0;
    error_count = 0;
    stat_bytes = 0;
    stat_accepts = 0;
    stat_segments = 0;
    core_reset();
    forget_orphans();
  endfunction

  // table writes as the tiles apply them
  function automatic void table_write(bit target, int lane, bit all, int row, logic [63:0] data);
    for (int l = 0; l < LANES; l++) begin
      if (all || l == lane) begin
        if (target) begin
          transition_row[l][row] = data;
          transition_known[l][row] = 1;
        end else begin
          class_row[l][row] = data[31:0];
          class_known[l][row] = 1;
        end
      end
    end
  endfunction

  function automatic void push_verdict(int flow, logic [31:0] seq, int signature, int required, bit may_pend, bit must_pend);
    verdict_t v;
    v.seq = seq;
    v.flow = flow;
    v.signature = signature;
    v.required = required;
    v.may_pend = may_pend;
    v.must_pend = must_pend;
    v.optional = 0;
    expected[flow].push_back(v);
    expected_total++;
    cnt_verdicts++;
  endfunction

  // condition unit: fetch
  function automatic logic [5:0] fetch(int flow, bit dir, logic [31:0] seq);
    logic [5:0] state;
    if (!dir) begin
      if (req_valid[flow] && req_next[flow] == seq) begin
        state = req_state[flow];
      end else begin
        state = init_state[5:0];
        if (req_valid[flow]) begin
          cnt_mismatch++;
          match_bits[flow] = '0;
          restarted[flow] = 1;
        end
      end
      certain_bits[flow] = match_bits[flow];
    end else begin
      if (rsp_valid[flow] && rsp_next[flow] == seq) begin
        state = rsp_state[flow];
      end else begin
        state = init_state[13:8];
        if (rsp_valid[flow]) begin
          cnt_mismatch++;
          if (!restarted[flow]) begin
            match_bits[flow] = '0;
            certain_bits[flow] = '0;
          end
        end
      end
      restarted[flow] = 0;
    end
    return state;
  endfunction

  // condition unit: accept
  function automatic void accept(int flow, bit dir, logic [5:0] state, logic [31:0] seq);
    logic [31:0] entry;
    int required;
    bit may_pend;
    bit must_pend;
    entry = sig_table[state];
    stat_accepts++;
    if (!entry[SIG_ENABLE] || entry[SIG_RESPONSE] != dir)
      return;
    if (!dir) begin
      match_bits[flow][entry[SIG_ID +: 5]] = 1'b1;
      return;
    end
    if (!entry[SIG_NEEDS_REQUEST]) begin
      push_verdict(flow, seq, entry[SIG_ID +: 6], 0, 0, 0);
      return;
    end
    required = entry[SIG_REQ_SIG +: 5];
    may_pend = !certain_bits[flow][required];
    must_pend = 0;
    if (pend_rule[flow] == 1)
      may_pend = 0;
    if (pend_rule[flow] == 2)
      must_pend = 1;
    if (may_pend && pend_limit[flow] >= 0) begin
      if (pend_used[flow] >= pend_limit[flow]) begin
        cnt_pend_full++;
        pending_overflow = 1;
        return;
      end
      pend_used[flow]++;
      must_pend = 1;
    end
    if (match_bits[flow][required])
      push_verdict(flow, seq, entry[SIG_ID +: 6], required, may_pend, must_pend);
    else
      cnt_nomatch++;
  endfunction

  // condition unit: save
  function automatic void save(int flow, bit dir, logic [5:0] state, logic [31:0] next);
    if (!dir) begin
      req_state[flow] = state;
      req_next[flow] = next;
      req_valid[flow] = 1;
    end else begin
      rsp_state[flow] = state;
      rsp_next[flow] = next;
      rsp_valid[flow] = 1;
    end
  endfunction

  function automatic void flow_clear(int flow);
    clear_row(flow);
  endfunction

  // lane: one byte
  function automatic void scan_byte(logic [7:0] value);
    logic [4:0] cls;
    logic [7:0] entry;
    cls = byte_class(value, seg_dir);
    entry = transition_entry(seg_state, cls);
    seg_state = entry[5:0];
    if (entry[6])
      accept(seg_flow, seg_dir, seg_state, seg_start + seg_count);
    seg_count++;
    stat_bytes++;
  endfunction

  function automatic void close_segment();
    save(seg_flow, seg_dir, seg_state, seg_start + seg_count);
    seg_open = 0;
    seg_cut = 0;
    stat_segments++;
  endfunction

  // dispatcher: one accepted ingress beat, in ingress order
  function automatic void ingress_beat(logic [255:0] data, logic [31:0] keep, bit last, logic [43:0] user);
    int bytes;
    if (user[43]) begin
      if (seg_open) begin
        cnt_framing++;
        close_segment();
      end
      cnt_segments++;
      seg_open = 1;
      seg_cut = 0;
      seg_flow = user[9:0];
      seg_dir = user[10];
      seg_start = user[42:11];
      seg_count = 0;
      seg_state = fetch(seg_flow, seg_dir, seg_start);
    end else if (!seg_open) begin
      cnt_discarded++;
      return;
    end
    bytes = last ? run_of_ones(keep) : 32;
    for (int i = 0; i < bytes; i++) begin
      if (seg_count < MAX_SEGMENT_BYTES) begin
        scan_byte(data[8 * i +: 8]);
      end else if (!seg_cut) begin
        seg_cut = 1;
        cnt_oversize++;
      end
    end
    if (last)
      close_segment();
  endfunction

  // scoreboard: one verdict seen at egress
  function automatic void check_verdict(logic [63:0] data);
    int flow;
    int signature;
    int required;
    bit pending;
    logic [31:0] seq;
    int found;
    flow = data[VRD_FLOW +: FLOW_BITS];
    signature = data[VRD_SIG +: 6];
    required = data[VRD_REQ_SIG +: 5];
    pending = data[VRD_PENDING];
    seq = data[VRD_SEQ +: 32];
    if (data[63:62] !== 2'b00 || $isunknown(data)) begin
      report_error($sformatf("verdict %h has unknown or nonzero reserved bits", data));
      return;
    end
    found = -1;
    for (int i = 0; i < expected[flow].size(); i++) begin
      if (expected[flow][i].seq == seq && expected[flow][i].signature == signature && expected[flow][i].required == required) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      for (int i = 0; i < orphans.size(); i++) begin
        if (orphans[i].flow == flow && orphans[i].seq == seq && orphans[i].signature == signature && orphans[i].required == required) begin
          orphans.delete(i);
          return;
        end
      end
      report_error($sformatf("unexpected verdict flow %0d seq %h signature %0d required %0d pending %0d", flow, seq, signature, required, pending));
      return;
    end
    if (pending && !expected[flow][found].may_pend && !expected[flow][found].must_pend)
      report_error($sformatf("verdict flow %0d seq %h signature %0d decided from the pending buffer, but its request bit was set before its fetch", flow, seq, signature));
    if (!pending && expected[flow][found].must_pend)
      report_error($sformatf("verdict flow %0d seq %h signature %0d decided at once, but it must come from the pending buffer or in order", flow, seq, signature));
    if (!pending) begin
      for (int i = 0; i < found; i++) begin
        if (!expected[flow][i].may_pend)
          report_error($sformatf("verdict flow %0d seq %h overtook verdict seq %h of the same flow", flow, seq, expected[flow][i].seq));
        expected[flow][i].must_pend = 1;
      end
    end
    expected[flow].delete(found);
    expected_total--;
  endfunction

  function automatic int outstanding();
    return expected_total;
  endfunction

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    for (int f = 0; f < FLOWS; f++) begin
      foreach (expected[f][i]) begin
        if (shown < 10)
          report_error($sformatf("missing verdict flow %0d seq %h signature %0d required %0d", f, expected[f][i].seq, expected[f][i].signature, expected[f][i].required));
        shown++;
      end
    end
  endfunction

endpackage
