module pse_tb;

  import pse_pkg::*;
  import pse_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_COMMAND = 16'h00C;
  localparam logic [15:0] REG_FLOW_CLEAR = 16'h010;
  localparam logic [15:0] REG_INIT_STATE = 16'h014;
  localparam logic [15:0] REG_CNT_SEGMENTS = 16'h020;
  localparam logic [15:0] REG_CNT_DISCARDED = 16'h024;
  localparam logic [15:0] REG_CNT_FRAMING = 16'h028;
  localparam logic [15:0] REG_CNT_OVERSIZE = 16'h02C;
  localparam logic [15:0] REG_CNT_VERDICTS = 16'h030;
  localparam logic [15:0] REG_CNT_MISMATCH = 16'h034;
  localparam logic [15:0] REG_CNT_NOMATCH = 16'h038;
  localparam logic [15:0] REG_CNT_PEND_FULL = 16'h03C;
  localparam logic [15:0] REG_SIG = 16'h100;
  localparam logic [15:0] REG_TBL_CMD = 16'h200;
  localparam logic [15:0] REG_TBL_WDATA_LO = 16'h204;
  localparam logic [15:0] REG_TBL_WDATA_HI = 16'h208;
  localparam logic [15:0] REG_TBL_RDATA = 16'h20C;
  localparam logic [31:0] ID_VALUE = 32'h5053_4531;
  localparam logic [31:0] SIG_MASK = 32'h001F_03F7;

  // rule set: request states 0..7, response states 32..41
  localparam int ST_RQ_ROOT = 0;
  localparam int ST_A = 2;
  localparam int ST_B = 5;
  localparam int ST_MQ = 6;
  localparam int ST_V = 7;
  localparam int ST_RS_ROOT = 32;
  localparam int ST_X = 34;
  localparam int ST_Y = 36;
  localparam int ST_Z = 39;
  localparam int ST_N = 40;
  localparam int ST_W = 41;

  // planted patterns
  localparam int PAT_A = 0;
  localparam int PAT_B = 1;
  localparam int PAT_MQ = 2;
  localparam int PAT_V = 3;
  localparam int PAT_X = 4;
  localparam int PAT_Y = 5;
  localparam int PAT_Z = 6;
  localparam int PAT_N = 7;
  localparam int PAT_W = 8;

  // ports
  logic clk;
  logic rst_n;
  logic ing_tvalid;
  logic ing_tready;
  logic [255:0] ing_tdata;
  logic [31:0] ing_tkeep;
  logic ing_tlast;
  logic [43:0] ing_tuser;
  logic egr_tvalid;
  logic egr_tready;
  logic [63:0] egr_tdata;
  logic apb_pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  pse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing_tvalid(ing_tvalid),
    .ing_tready(ing_tready),
    .ing_tdata(ing_tdata),
    .ing_tkeep(ing_tkeep),
    .ing_tlast(ing_tlast),
    .ing_tuser(ing_tuser),
    .egr_tvalid(egr_tvalid),
    .egr_tready(egr_tready),
    .egr_tdata(egr_tdata),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name;
  int seed;
  real period_ns;
  real pclk_offset_ns;
  real pclk_half_ns;
  bit full_alphabet;

  // random streams
  longint unsigned gen_state;
  longint unsigned egr_state;

  function automatic int unsigned rnd();
    gen_state = gen_state ^ (gen_state << 13);
    gen_state = gen_state ^ (gen_state >> 7);
    gen_state = gen_state ^ (gen_state << 17);
    return gen_state[47:16];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (rnd() % 100) < percent;
  endfunction

  function automatic int unsigned rnd_egress();
    egr_state = egr_state ^ (egr_state << 13);
    egr_state = egr_state ^ (egr_state >> 7);
    egr_state = egr_state ^ (egr_state << 17);
    return egr_state[47:16];
  endfunction

  // failure handling
  bit finished;

  function automatic void fail(string text);
    report_error(text);
  endfunction

  task automatic fatal(string text);
    report_error(text);
    $display("BENCH FAIL: %s", text);
    finished = 1;
    $finish;
  endtask

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    pclk_half_ns = 5.001;
    pclk_offset_ns = 0.313 + 0.1 * real'(seed % 7) + 0.0137 * real'(seed % 5);
    #(pclk_offset_ns);
    forever begin
      apb_pclk = ~apb_pclk;
      #(pclk_half_ns);
    end
  end

  // cycle count and reset tracking
  longint cycle;
  longint reset_edge;
  longint reset_assert_edge;
  bit in_reset;
  int reset_low_edges;
  int resets_seen;

  function automatic int tile_time(longint at_cycle);
    return int'((at_cycle - reset_edge - 3) & 255);
  endfunction

  // ingress stream
  typedef struct {
    logic [255:0] data;
    logic [31:0] keep;
    bit last;
    logic [43:0] user;
    int gap;
  } beat_t;

  beat_t beat_queue [$];
  beat_t current_beat;
  beat_t next_beat;
  bit beat_active;
  bit next_loaded;
  int gap_left;
  bit ing_pause;

  // ingress statistics
  int start_count;
  longint last_start_cycle;
  int measure_from;
  int measure_to;
  bit measuring;
  longint measure_start;
  longint measure_end;
  longint measure_bytes;
  longint ingress_beats;
  longint last_ingress_cycle;

  // egress
  int egress_mode;
  int egress_low_percent;
  bit egr_prev_stall;
  logic [63:0] egr_prev_data;
  bit egr_prev_valid;
  bit egr_prev_handshake;
  longint egr_first_cycle;
  longint last_egress_cycle;
  longint egress_count;
  bit record_verdicts;

  typedef struct {
    logic [63:0] data;
    longint arrival;
    longint first_valid;
  } seen_t;

  seen_t seen_queue [$];

  function automatic bit ingress_empty();
    return !beat_active && !next_loaded && beat_queue.size() == 0;
  endfunction

  always @(posedge clk) begin : monitor
    longint now;
    int bytes;
    beat_t beat;
    now = cycle;
    cycle <= cycle + 1;

    // reset
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_low_edges = 0;
        reset_assert_edge = now;
        core_reset();
      end
      reset_low_edges++;
      if (reset_low_edges > 5 && ing_tready !== 1'b0)
        fail($sformatf("ing_tready is %b during core reset (cycle %0d)", ing_tready, now));
      if (reset_low_edges > 5 && egr_tvalid !== 1'b0)
        fail($sformatf("egr_tvalid is %b during core reset (cycle %0d)", egr_tvalid, now));
    end else if (in_reset) begin
      in_reset = 0;
      reset_edge = now;
      resets_seen++;
      forget_orphans();
    end

    // clear after reset
    if (!in_reset && resets_seen > 0 && now - reset_edge < 3 + 256) begin
      if (ing_tready !== 1'b0)
        fail($sformatf("ing_tready is %b during the row clear, %0d cycles after reset", ing_tready, now - reset_edge));
      if (egr_tvalid !== 1'b0)
        fail($sformatf("egr_tvalid is %b during the row clear", egr_tvalid));
    end
    if (!in_reset && resets_seen > 0 && ($isunknown(ing_tready) || $isunknown(egr_tvalid)))
      fail($sformatf("ing_tready %b egr_tvalid %b unknown at cycle %0d", ing_tready, egr_tvalid, now));

    // ingress handshake
    if (beat_active && ing_tready === 1'b1) begin
      beat = current_beat;
      beat_active = 0;
      ingress_beats++;
      last_ingress_cycle = now;
      if (!in_reset) begin
        if (beat.user[43]) begin
          start_count++;
          last_start_cycle = now - 1;
          if (start_count == measure_from) begin
            measuring = 1;
            measure_start = now - 1;
            measure_bytes = 0;
          end
          if (start_count == measure_to && measuring) begin
            measuring = 0;
            measure_end = now - 1;
          end
        end
        bytes = beat.last ? run_of_ones(beat.keep) : 32;
        if (measuring)
          measure_bytes += bytes;
        ingress_beat(beat.data, beat.keep, beat.last, beat.user);
      end
    end

    // egress handshake and stream rules
    if (!in_reset && egr_tvalid === 1'b1 && (!egr_prev_valid || egr_prev_handshake))
      egr_first_cycle = now - 1;
    if (!in_reset && egr_prev_stall && resets_seen > 0) begin
      if (egr_tvalid !== 1'b1 || egr_tdata !== egr_prev_data)
        fail($sformatf("egress dropped or changed a stalled verdict at cycle %0d", now));
    end
    egr_prev_handshake = 0;
    if (egr_tvalid === 1'b1 && egr_tready === 1'b1) begin
      egr_prev_handshake = 1;
      egress_count++;
      last_egress_cycle = now;
      check_verdict(egr_tdata);
      if (record_verdicts) begin
        seen_t s;
        s.data = egr_tdata;
        s.arrival = now;
        s.first_valid = egr_first_cycle;
        seen_queue.push_back(s);
      end
    end
    egr_prev_valid = (egr_tvalid === 1'b1);
    egr_prev_stall = (egr_tvalid === 1'b1 && egr_tready !== 1'b1 && !in_reset);
    egr_prev_data = egr_tdata;

    // egress ready
    case (egress_mode)
      0: egr_tready <= 1'b1;
      1: egr_tready <= (rnd_egress() % 100) >= egress_low_percent;
      default: egr_tready <= 1'b0;
    endcase

    // ingress driver
    if (!beat_active && !ing_pause) begin
      if (!next_loaded && beat_queue.size() > 0) begin
        next_beat = beat_queue.pop_front();
        next_loaded = 1;
        gap_left = next_beat.gap;
      end
      if (next_loaded) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          current_beat = next_beat;
          next_loaded = 0;
          beat_active = 1;
        end
      end
    end
    ing_tvalid <= beat_active;
    if (beat_active) begin
      ing_tdata <= current_beat.data;
      ing_tkeep <= current_beat.keep;
      ing_tlast <= current_beat.last;
      ing_tuser <= current_beat.user;
    end
  end

  // APB
  int apb_last_waits;

  // apb_pclk edges, and the edge count at the last change of each reset
  int pclk_edges;
  int core_fall_edge;
  int core_rise_edge;
  int apb_rise_edge;

  always @(posedge apb_pclk)
    pclk_edges++;

  int apb_reset_edges;

  always @(posedge apb_pclk) begin
    if (apb_presetn !== 1'b1) begin
      apb_reset_edges++;
      if (apb_reset_edges > 2 && apb_pready !== 1'b0 && !finished)
        fail("apb_pready is not low while apb_presetn is low");
    end else begin
      apb_reset_edges = 0;
    end
  end

  // requests to the engines below; each engine runs one request at a time
  typedef struct {
    int op;
    int a;
    int b;
    int c;
    int d;
    logic [63:0] data;
    string text;
  } request_t;

  // APB engine
  localparam int APB_RAW = 0;
  localparam int APB_WRITE = 1;
  localparam int APB_READ = 2;
  localparam int APB_EXPECT = 3;
  localparam int APB_WRITE_REFUSED = 4;
  localparam int APB_READ_REFUSED = 5;

  int apb_posted = 0;
  int apb_served = 0;
  int apb_op;
  bit apb_op_write;
  logic [15:0] apb_op_addr;
  logic [31:0] apb_op_wdata;
  logic [3:0] apb_op_strb;
  logic [31:0] apb_op_value;
  logic [31:0] apb_op_mask;
  string apb_op_what;
  logic [31:0] apb_result_data;
  bit apb_result_error;
  bit apb_result_aborted;

  // wait-state bounds (interface, APB access), given for clk at 1.0 ns; +apb_wait_min and +apb_wait_max narrow them
  // for the check's own test
  int wait_min_allowed;
  int wait_max_allowed;
  localparam int WAIT_APB_RESET_EXTRA = 2;
  localparam int CORE_RESET_SEEN_EDGE = 4;

  bit bound_waits;
  real clk_period_ns;
  int wait_min [3];
  int wait_max [3];
  int wait_count [3];
  int wait_abandoned;

  // an access whose setup phase ends at edge setup_edge completes at edge setup_edge + states + 1. A reset's edge
  // count is the number of edges before the change, so the k-th edge after it is count + k.
  function automatic bit wait_states_allowed(int setup_edge, int states, bit error);
    bit low_at_setup;
    bit fell_during;
    bit rose_since;
    int since_rise;
    if (states < 0)
      return 0;
    rose_since = core_rise_edge >= core_fall_edge;
    low_at_setup = core_fall_edge < setup_edge && (!rose_since || core_rise_edge >= setup_edge);
    fell_during = core_fall_edge >= setup_edge && core_fall_edge < setup_edge + states + 1;

    // core reset seen on the APB side: answered at once
    if (low_at_setup && setup_edge - core_fall_edge >= CORE_RESET_SEEN_EDGE)
      return error && states == 0;

    // reset not yet seen: refused once it is, or answered normally if the core acknowledged first
    if (low_at_setup && !error)
      return 0;
    if (low_at_setup || fell_during)
      return (states <= wait_max_allowed || states <= core_fall_edge + CORE_RESET_SEEN_EDGE - setup_edge)
             && (states >= wait_min_allowed || error);

    // first to fourth edge after rst_n rises
    since_rise = setup_edge - core_rise_edge;
    if (rose_since && since_rise <= 2)
      return error && states == 0;
    if (rose_since && since_rise <= 4 && error && states == 0)
      return 1;
    return states >= wait_min_allowed && states <= wait_max_allowed;
  endfunction

  // within two cycles of apb_presetn rising the slave may take an access up to two edges late, and the rules then
  // apply from the edge at which it was taken
  function automatic void check_wait_states(int setup_edge, int waits, bit error, bit aborted, logic [15:0] addr);
    int states;
    int extra;
    int group;
    bit allowed;
    if (aborted)
      wait_abandoned++;
    if (aborted || !bound_waits)
      return;
    states = waits - 1;
    extra = setup_edge - apb_rise_edge <= 3 ? WAIT_APB_RESET_EXTRA : 0;
    allowed = 0;
    for (int d = 0; d <= extra; d++)
      allowed = allowed || wait_states_allowed(setup_edge + d, states - d, error);
    if (!allowed)
      fail($sformatf("APB access to %h took %0d wait states (PSLVERR %0d), outside the bounds: setup phase ends at apb_pclk edge %0d, rst_n fell before edge %0d and rose before %0d, apb_presetn rose before %0d",
                     addr, states, error, setup_edge, core_fall_edge + 1, core_rise_edge + 1, apb_rise_edge + 1));

    // groups for the summary line
    if (extra > 0)
      group = 2;
    else if (core_fall_edge >= setup_edge - 8 || setup_edge - core_rise_edge <= 8 || core_rise_edge < core_fall_edge)
      group = 1;
    else
      group = 0;
    wait_count[group]++;
    if (wait_count[group] == 1 || states < wait_min[group])
      wait_min[group] = states;
    if (wait_count[group] == 1 || states > wait_max[group])
      wait_max[group] = states;
  endfunction

  function automatic string wait_summary(int group);
    if (wait_count[group] == 0)
      return "none";
    return $sformatf("%0d, %0d to %0d", wait_count[group], wait_min[group], wait_max[group]);
  endfunction

  // the engine drives its outputs one nanosecond after the rising edge and samples pready at the falling edge, so
  // that no input changes at the edge on which the slave samples it
  real apb_drive_delay_ns = 1.0;

  initial begin : apb_engine
    int waits;
    int setup_edge;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    forever begin
      wait (apb_posted != apb_served);
      @(posedge apb_pclk);
      #(apb_drive_delay_ns);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_op_write;
      apb_paddr = apb_op_addr;
      apb_pwdata = apb_op_wdata;
      apb_pstrb = apb_op_write ? apb_op_strb : 4'h0;
      @(posedge apb_pclk);
      #(apb_drive_delay_ns);
      setup_edge = pclk_edges;
      apb_penable = 1'b1;
      waits = 0;
      aborted = 0;
      error = 0;
      rdata = '0;
      forever begin
        @(negedge apb_pclk);
        waits++;
        if (apb_presetn !== 1'b1) begin
          aborted = 1;
          break;
        end
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          if ($isunknown(apb_pslverr) || (!apb_op_write && !apb_pslverr && $isunknown(apb_prdata)))
            fail($sformatf("APB access to %h returned unknown bits", apb_op_addr));
          @(posedge apb_pclk);
          #(apb_drive_delay_ns);
          break;
        end
        if (waits > 4000)
          fatal($sformatf("APB access to %h did not complete", apb_op_addr));
      end
      apb_last_waits = waits;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      check_wait_states(setup_edge, waits, error, aborted, apb_op_addr);

      // checks of the calling wrapper
      case (apb_op)
        APB_WRITE:
          if (error || aborted)
            fail($sformatf("APB write %h <= %h: error %0d aborted %0d", apb_op_addr, apb_op_wdata, error, aborted));
        APB_READ, APB_EXPECT: begin
          if (error || aborted)
            fail($sformatf("APB read %h: error %0d aborted %0d", apb_op_addr, error, aborted));
          if (apb_op == APB_EXPECT && (rdata & apb_op_mask) !== (apb_op_value & apb_op_mask))
            fail($sformatf("APB read %h: %h, expected %h (mask %h)", apb_op_addr, rdata, apb_op_value, apb_op_mask));
        end
        APB_WRITE_REFUSED:
          if (!error || aborted)
            fail($sformatf("%s: write %h <= %h strobe %h was not refused with PSLVERR", apb_op_what, apb_op_addr, apb_op_wdata, apb_op_strb));
        APB_READ_REFUSED:
          if (!error || aborted)
            fail($sformatf("%s: read %h was not refused with PSLVERR", apb_op_what, apb_op_addr));
        default: ;
      endcase
      apb_result_data = rdata;
      apb_result_error = error;
      apb_result_aborted = aborted;
      apb_served = apb_posted;
    end
  end

  task automatic apb_call(input int op, input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                          input logic [3:0] strb, input logic [31:0] value, input logic [31:0] mask, input string what);
    apb_op = op;
    apb_op_write = write;
    apb_op_addr = addr;
    apb_op_wdata = wdata;
    apb_op_strb = strb;
    apb_op_value = value;
    apb_op_mask = mask;
    apb_op_what = what;
    apb_posted++;
    wait (apb_served == apb_posted);
  endtask

  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    apb_call(APB_RAW, write, addr, wdata, strb, '0, '0, "");
    rdata = apb_result_data;
    error = apb_result_error;
    aborted = apb_result_aborted;
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] data);
    apb_call(APB_WRITE, 1, addr, data, 4'hF, '0, '0, "");
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] data);
    apb_call(APB_READ, 0, addr, '0, 4'h0, '0, '0, "");
    data = apb_result_data;
  endtask

  task automatic apb_expect(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask);
    apb_call(APB_EXPECT, 0, addr, '0, 4'h0, value, mask, "");
  endtask

  task automatic apb_write_refused(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb, input string what);
    apb_call(APB_WRITE_REFUSED, 1, addr, data, strb, '0, '0, what);
  endtask

  task automatic apb_read_refused(input logic [15:0] addr, input string what);
    apb_call(APB_READ_REFUSED, 0, addr, '0, 4'h0, '0, '0, what);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // resets; changes never land within 20 ps of a clock edge
  task automatic away_from_edges();
    real t;
    real phase;
    t = $realtime;
    phase = t - period_ns / 2.0 * real'($rtoi(t / (period_ns / 2.0)));
    if (phase < 0.02 || phase > period_ns / 2.0 - 0.02)
      #0.05;
    t = $realtime - pclk_offset_ns;
    phase = t - pclk_half_ns * real'($rtoi(t / pclk_half_ns));
    if (phase < 0.02 || phase > pclk_half_ns - 0.02)
      #0.05;
  endtask

  bit table_cache_valid;
  logic [31:0] cache_low;
  logic [31:0] cache_high;

  task automatic set_core_reset(bit value);
    away_from_edges();
    if (!value && rst_n === 1'b1)
      core_fall_edge = pclk_edges;
    if (value && rst_n !== 1'b1)
      core_rise_edge = pclk_edges;
    rst_n = value;
    if (!value)
      table_cache_valid = 0;
  endtask

  task automatic set_apb_reset(bit value);
    away_from_edges();
    if (value && apb_presetn !== 1'b1)
      apb_rise_edge = pclk_edges;
    apb_presetn = value;
    if (!value) begin
      table_cache_valid = 0;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  // core reset released on a falling edge of clk, so that the edge E is the next rising edge
  task automatic core_reset_pulse(real length_ns);
    set_core_reset(0);
    #(length_ns);
    @(negedge clk);
    set_core_reset(1);
    @(posedge clk);
  endtask

  // rule set
  function automatic int request_class(int value);
    if (value >= 8'h40 && value <= 8'h47) return 1;
    if (value >= 8'h50 && value <= 8'h57) return 2;
    if (value >= 8'h60 && value <= 8'h67) return 3;
    if (value == 8'hA5) return 4;
    if (value == 8'h5A) return 5;
    if (value >= 8'h30 && value <= 8'h37) return 9;
    return 0;
  endfunction

  function automatic int response_class(int value);
    if (value >= 8'h50 && value <= 8'h57) return 1;
    if (value >= 8'h40 && value <= 8'h47) return 2;
    if (value >= 8'h70 && value <= 8'h77) return 3;
    if (value == 8'hA5) return 4;
    if (value == 8'h5A) return 5;
    if (value >= 8'h60 && value <= 8'h67) return 17;
    if (value >= 8'h30 && value <= 8'h37) return 25;
    return 0;
  endfunction

  // unused bits carry a pattern that the lane must ignore
  function automatic logic [31:0] standard_class_row(int value);
    int rq;
    int rs;
    rq = request_class(value);
    rs = response_class(value);
    if (rq == 0 && rs == 0)
      return 32'h0;
    return {16'h0, 3'b110, rs[4:0], 3'b011, rq[4:0]};
  endfunction

  function automatic logic [7:0] standard_entry(int state, int cls);
    int next;
    bit accept;
    accept = 0;
    if (state < 32) begin
      case (cls)
        1: next = 1;
        3: next = 3;
        4: begin next = ST_MQ; accept = 1; end
        5: begin next = ST_V; accept = 1; end
        default: next = ST_RQ_ROOT;
      endcase
      if (state == 1 && cls == 2) begin next = ST_A; accept = 1; end
      if (state == 3 && cls == 9) begin next = 4; accept = 0; end
      if (state == 4 && cls == 1) begin next = ST_B; accept = 1; end
      if (state == ST_A && cls == 9) begin next = ST_A; accept = 0; end
    end else begin
      case (cls)
        1: next = 33;
        3: next = 35;
        4: begin next = ST_N; accept = 1; end
        5: begin next = ST_W; accept = 1; end
        25: next = 37;
        default: next = ST_RS_ROOT;
      endcase
      if (state == 33 && cls == 2) begin next = ST_X; accept = 1; end
      if (state == 35 && cls == 17) begin next = ST_Y; accept = 1; end
      if (state == 37 && cls == 1) begin next = 38; accept = 0; end
      if (state == 38 && cls == 2) begin next = ST_Z; accept = 1; end
      if (state == ST_X && cls == 25) begin next = ST_X; accept = 0; end
    end
    return {((state + cls) % 3 == 0) ? 1'b1 : 1'b0, accept, next[5:0]};
  endfunction

  // the entry index is kept out of reach of the loop unroller
  int row_entries = 8;
  int sig_entries = 64;

  function automatic logic [63:0] standard_transition_row(int state, int group);
    logic [63:0] row;
    row = '0;
    for (int k = 0; k < row_entries; k++)
      row[8 * k +: 8] = standard_entry(state, 8 * group + k);
    return row;
  endfunction

  function automatic logic [31:0] sig_word(bit enable, bit response, bit needs, int id, int required);
    logic [31:0] word;
    word = '0;
    word[SIG_ENABLE] = enable;
    word[SIG_RESPONSE] = response;
    word[SIG_NEEDS_REQUEST] = needs;
    word[SIG_ID +: 6] = id[5:0];
    word[SIG_REQ_SIG +: 5] = required[4:0];
    return word;
  endfunction

  logic [31:0] standard_sig [64];
  logic [31:0] standard_init;

  function automatic void build_standard();
    for (int n = 0; n < 64; n++)
      standard_sig[n] = '0;
    standard_sig[ST_A] = sig_word(1, 0, 0, 33, 0);
    standard_sig[ST_B] = sig_word(1, 0, 0, 2, 0);
    standard_sig[ST_MQ] = sig_word(1, 0, 0, 35, 0);
    standard_sig[ST_V] = sig_word(0, 0, 0, 3, 0);
    standard_sig[ST_X] = sig_word(1, 1, 1, 40, 1);
    standard_sig[ST_Y] = sig_word(1, 1, 1, 41, 2);
    standard_sig[ST_Z] = sig_word(1, 1, 0, 42, 7);
    standard_sig[ST_N] = sig_word(1, 1, 1, 43, 3);
    standard_sig[ST_W] = sig_word(1, 0, 0, 3, 0);
    standard_init = {18'h0, 6'(ST_RS_ROOT), 2'b00, 6'(ST_RQ_ROOT)};
  endfunction

  function automatic bit alphabet_byte(int value);
    if (full_alphabet)
      return 1;
    return value < 32 || standard_class_row(value) != 0;
  endfunction

  // configuration
  task automatic write_sig(int n, logic [31:0] value);
    apb_write(REG_SIG + 16'(4 * n), value);
    sig_table[n] = value;
  endtask

  task automatic write_init(logic [31:0] value);
    apb_write(REG_INIT_STATE, value);
    init_state = value;
  endtask

  task automatic set_run(bit run, int min_free);
    apb_write(REG_CTRL, {18'h0, 6'(min_free), 7'h0, run});
  endtask

  // payload
  logic [7:0] payload [$];

  function automatic logic [7:0] filler();
    int value;
    if (full_alphabet) begin
      value = int'(rnd() % 256);
      if (value == 8'hA5 || value == 8'h5A)
        value = 0;
      return value[7:0];
    end
    return 8'(rnd() % 32);
  endfunction

  function automatic logic [7:0] class_byte(bit dir, int cls);
    int base;
    if (cls == 4) return 8'hA5;
    if (cls == 5) return 8'h5A;
    if (!dir) begin
      case (cls)
        1: base = 8'h40;
        2: base = 8'h50;
        3: base = 8'h60;
        9: base = 8'h30;
        default: base = 8'h00;
      endcase
    end else begin
      case (cls)
        1: base = 8'h50;
        2: base = 8'h40;
        3: base = 8'h70;
        17: base = 8'h60;
        25: base = 8'h30;
        default: base = 8'h00;
      endcase
    end
    return 8'(base + int'(rnd() % 8));
  endfunction

  function automatic int pattern_length(int pattern);
    case (pattern)
      PAT_A, PAT_X, PAT_Y: return 2;
      PAT_B, PAT_Z: return 3;
      default: return 1;
    endcase
  endfunction

  function automatic void plant(int position, int pattern);
    int classes [3];
    bit dir;
    int n;
    dir = pattern >= PAT_X;
    n = pattern_length(pattern);
    case (pattern)
      PAT_A: classes = '{1, 2, 0};
      PAT_B: classes = '{3, 9, 1};
      PAT_MQ: classes = '{4, 0, 0};
      PAT_V: classes = '{5, 0, 0};
      PAT_X: classes = '{1, 2, 0};
      PAT_Y: classes = '{3, 17, 0};
      PAT_Z: classes = '{25, 1, 2};
      PAT_N: classes = '{4, 0, 0};
      default: classes = '{5, 0, 0};
    endcase
    for (int i = 0; i < n; i++)
      if (position + i >= 0 && position + i < payload.size())
        payload[position + i] = class_byte(dir, classes[i]);
  endfunction

  function automatic void make_payload(int length);
    payload.delete();
    for (int i = 0; i < length; i++)
      payload.push_back(filler());
  endfunction

  function automatic int random_pattern(bit dir);
    int r;
    r = int'(rnd() % 100);
    if (!dir) begin
      if (r < 50) return PAT_A;
      if (r < 70) return PAT_B;
      if (r < 90) return PAT_MQ;
      return PAT_V;
    end
    if (r < 40) return PAT_X;
    if (r < 60) return PAT_Y;
    if (r < 80) return PAT_Z;
    if (r < 90) return PAT_N;
    return PAT_W;
  endfunction

  function automatic void plant_random(bit dir, int count);
    for (int i = 0; i < count; i++)
      if (payload.size() > 0)
        plant(pick(0, payload.size() - 1), random_pattern(dir));
  endfunction

  // beat options
  bit opt_keep_junk;
  bit opt_user_junk;
  int opt_empty_last_percent;
  int opt_gap_percent;

  // beat geometry, kept out of reach of the loop unroller
  int beat_words = 8;
  int beat_bytes = 32;

  // one segment from payload; cut_beats > 0 leaves the segment open after that many beats
  function automatic void send_segment(input int flow, input bit dir, input logic [31:0] seq, input int cut_beats = 0);
    int length;
    int beats;
    int n;
    bit empty_last;
    beat_t beat;
    length = payload.size();
    empty_last = length > 0 && length % 32 == 0 && chance(opt_empty_last_percent);
    beats = length == 0 ? 1 : (length + 31) / 32;
    if (empty_last)
      beats++;
    if (cut_beats > 0 && cut_beats < beats)
      beats = cut_beats;
    else
      cut_beats = 0;
    for (int b = 0; b < beats; b++) begin
      beat.data = '0;
      for (int w = 0; w < beat_words; w++)
        beat.data[32 * w +: 32] = rnd();
      n = 0;
      for (int i = 0; i < beat_bytes; i++) begin
        if (32 * b + i < length) begin
          beat.data[8 * i +: 8] = payload[32 * b + i];
          n++;
        end
      end
      beat.last = (b == beats - 1) && cut_beats == 0;
      if (beat.last) begin
        beat.keep = n == 32 ? 32'hFFFF_FFFF : (32'h1 << n) - 1;
        if (opt_keep_junk && n < 31 && chance(50))
          beat.keep = beat.keep | ((rnd() << (n + 1)) & ~((32'h1 << (n + 1)) - 1));
      end else begin
        beat.keep = opt_keep_junk ? rnd() : 32'hFFFF_FFFF;
      end
      if (b == 0)
        beat.user = {1'b1, seq, dir, flow[9:0]};
      else
        beat.user = opt_user_junk ? {1'b0, 11'(rnd()), rnd()} : 44'h0;
      beat.gap = chance(opt_gap_percent) ? pick(1, 4) : 0;
      beat_queue.push_back(beat);
    end
  endfunction

  function automatic void send_discard_beats(int count);
    beat_t beat;
    for (int b = 0; b < count; b++) begin
      for (int w = 0; w < beat_words; w++)
        beat.data[32 * w +: 32] = rnd();
      beat.keep = rnd();
      beat.last = chance(50);
      beat.user = {1'b0, 11'(rnd()), rnd()};
      beat.gap = 0;
      beat_queue.push_back(beat);
    end
  endfunction

  // generator bookkeeping per flow and direction
  logic [31:0] gen_next [FLOWS][2];
  bit gen_started [FLOWS][2];

  function automatic void gen_forget(int flow);
    gen_started[flow][0] = 0;
    gen_started[flow][1] = 0;
  endfunction

  function automatic void gen_forget_all();
    for (int f = 0; f < FLOWS; f++)
      gen_forget(f);
  endfunction

  function automatic void gen_send(input int flow, input bit dir, input bit gap, input int cut_beats = 0);
    logic [31:0] seq;
    int length;
    if (!gen_started[flow][dir] || gap) begin
      seq = rnd();
      if (chance(10))
        seq = 32'hFFFF_FF00 + (rnd() % 256);
    end else begin
      seq = gen_next[flow][dir];
    end
    length = payload.size();
    if (cut_beats > 0)
      length = length < 32 * cut_beats ? length : 32 * cut_beats;
    if (length > MAX_SEGMENT_BYTES)
      length = MAX_SEGMENT_BYTES;
    gen_next[flow][dir] = seq + length;
    gen_started[flow][dir] = 1;
    send_segment(flow, dir, seq, cut_beats);
  endfunction

  function automatic void random_traffic(int segments, int flows, int first_flow);
    int flow;
    bit dir;
    int length;
    int r;
    int cut;
    cut = 0;
    for (int s = 0; s < segments; s++) begin
      flow = first_flow + pick(0, flows - 1);
      dir = chance(50);
      r = pick(0, 99);
      if (r < 3)
        length = 0;
      else if (r < 18)
        length = pick(1, 64);
      else if (r < 58)
        length = pick(65, 600);
      else if (r < 97)
        length = pick(601, 2048);
      else
        length = pick(2049, 2300);
      make_payload(length);
      plant_random(dir, pick(0, 4));
      if (chance(20) && length > 0)
        payload[length - 1] = class_byte(dir, 1);
      if (chance(20) && length > 0)
        payload[0] = class_byte(dir, 2);
      if (chance(1) && cut == 0)
        send_discard_beats(pick(1, 2));
      cut = chance(1) ? pick(1, 3) : 0;
      gen_send(flow, dir, chance(8), cut);
    end
  endfunction

  // service engine: table access, polling, draining and counter checks
  localparam int SERVICE_WAIT_STATUS = 0;
  localparam int SERVICE_CORE_READY = 1;
  localparam int SERVICE_TABLE_WRITE = 2;
  localparam int SERVICE_TABLE_READ = 3;
  localparam int SERVICE_TABLE_CHECK = 4;
  localparam int SERVICE_COUNTERS = 5;
  localparam int SERVICE_CONFIGURE = 6;
  localparam int SERVICE_DRAIN = 7;
  localparam int SERVICE_INGRESS_EMPTY = 8;

  int service_posted = 0;
  int service_served = 0;
  request_t service_request;
  logic [31:0] service_result;

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int tries, input string what);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      apb_read(REG_STATUS, data);
      if ((data & mask) == value)
        return;
      wait_cycles(50);
    end
    fail($sformatf("STATUS never reached %h under mask %h (%s), last %h", value, mask, what, data));
  endtask

  // accesses are refused while the APB side still sees the core in reset, at most for the synchronizer delay
  task automatic poll_core_ready();
    logic [31:0] data;
    bit error;
    bit aborted;
    for (int i = 0; i < 60; i++) begin
      apb_access(0, REG_STATUS, '0, 4'h0, data, error, aborted);
      if (error && cycle - reset_edge > 100)
        fail($sformatf("STATUS read refused %0d cycles after the core reset ended", cycle - reset_edge));
      if (!error && !aborted && data[1] == 1'b0)
        return;
      wait_cycles(50);
    end
    fail("the row clear after reset never ended");
  endtask

  task automatic write_table_row(input bit target, input int lane, input bit all, input int row, input logic [63:0] data);
    logic [31:0] command;
    if (!table_cache_valid || cache_low !== data[31:0]) begin
      apb_write(REG_TBL_WDATA_LO, data[31:0]);
      cache_low = data[31:0];
    end
    if (target && (!table_cache_valid || cache_high !== data[63:32])) begin
      apb_write(REG_TBL_WDATA_HI, data[63:32]);
      cache_high = data[63:32];
    end
    if (!target && !table_cache_valid) begin
      apb_write(REG_TBL_WDATA_HI, 32'h0);
      cache_high = 32'h0;
    end
    table_cache_valid = 1;
    command = {16'h0, 1'b0, 1'b0, target, all, lane[3:0], row[7:0]};
    apb_write(REG_TBL_CMD, command);
    pse_ref_pkg::table_write(target, lane, all, row, data);
  endtask

  task automatic read_table_row(input bit target, input int lane, input int row, input bit half, output logic [31:0] data);
    logic [31:0] command;
    command = {16'h0, half, 1'b1, target, 1'b0, lane[3:0], row[7:0]};
    apb_write(REG_TBL_CMD, command);
    apb_read(REG_TBL_RDATA, data);
  endtask

  task automatic compare_counters();
    apb_expect(REG_CNT_SEGMENTS, cnt_segments, '1);
    apb_expect(REG_CNT_DISCARDED, cnt_discarded, '1);
    apb_expect(REG_CNT_FRAMING, cnt_framing, '1);
    apb_expect(REG_CNT_OVERSIZE, cnt_oversize, '1);
    apb_expect(REG_CNT_VERDICTS, cnt_verdicts, '1);
    apb_expect(REG_CNT_MISMATCH, cnt_mismatch, '1);
    apb_expect(REG_CNT_NOMATCH, cnt_nomatch, '1);
    apb_expect(REG_CNT_PEND_FULL, cnt_pend_full, '1);
    apb_expect(REG_STATUS, {23'h0, pending_overflow, 8'h0}, 32'h100);
  endtask

  task automatic configure_registers();
    for (int n = 0; n < sig_entries; n++)
      if (standard_sig[n] != 0)
        write_sig(n, standard_sig[n]);
    write_init(standard_init);
    set_run(1, MIN_FREE_RESET);
  endtask

  task automatic drain_traffic(int limit, string what);
    longint start;
    start = cycle;
    while (!ingress_empty() || outstanding() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: traffic not drained after %0d cycles: %0d beats left, %0d verdicts missing", what, limit, beat_queue.size(), outstanding()));
        report_outstanding();
        return;
      end
    end
  endtask

  task automatic drain_ingress(int limit);
    longint start;
    start = cycle;
    while (!ingress_empty()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("ingress stalled: %0d beats left after %0d cycles", beat_queue.size(), limit));
        return;
      end
    end
  endtask

  initial begin : service_engine
    request_t r;
    logic [31:0] data;
    logic [63:0] want;
    forever begin
      wait (service_posted != service_served);
      r = service_request;
      case (r.op)
        SERVICE_WAIT_STATUS: poll_status(r.data[31:0], r.data[63:32], r.a, r.text);
        SERVICE_CORE_READY: poll_core_ready();
        SERVICE_TABLE_WRITE: write_table_row(r.a[0], r.b, r.c[0], r.d, r.data);
        SERVICE_TABLE_READ: begin
          read_table_row(r.a[0], r.b, r.c, r.d[0], data);
          service_result = data;
        end
        SERVICE_TABLE_CHECK: begin
          want = r.a[0] ? transition_row[r.b][r.c] : {32'h0, class_row[r.b][r.c]};
          read_table_row(r.a[0], r.b, r.c, 0, data);
          if (data !== want[31:0])
            fail($sformatf("%s row %0d lane %0d low half reads %h, expected %h", r.a[0] ? "transition" : "class map", r.c, r.b, data, want[31:0]));
          if (r.a[0]) begin
            read_table_row(r.a[0], r.b, r.c, 1, data);
            if (data !== want[63:32])
              fail($sformatf("transition row %0d lane %0d high half reads %h, expected %h", r.c, r.b, data, want[63:32]));
          end
        end
        SERVICE_COUNTERS: compare_counters();
        SERVICE_CONFIGURE: configure_registers();
        SERVICE_DRAIN: drain_traffic(r.a, r.text);
        SERVICE_INGRESS_EMPTY: drain_ingress(r.a);
        default: fail($sformatf("service engine: unknown request %0d", r.op));
      endcase
      service_served = service_posted;
    end
  end

  task automatic service_call(input int op, input int a = 0, input int b = 0, input int c = 0, input int d = 0,
                              input logic [63:0] data = '0, input string text = "");
    service_request = '{op, a, b, c, d, data, text};
    service_posted++;
    wait (service_served == service_posted);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int tries, input string what);
    service_call(SERVICE_WAIT_STATUS, tries, 0, 0, 0, {value, mask}, what);
  endtask

  task automatic wait_idle(string what);
    wait_status(32'h1, 32'h1, 200, what);
  endtask

  task automatic wait_core_ready();
    service_call(SERVICE_CORE_READY);
  endtask

  task automatic table_write(input bit target, input int lane, input bit all, input int row, input logic [63:0] data);
    service_call(SERVICE_TABLE_WRITE, int'(target), lane, int'(all), row, data);
  endtask

  task automatic table_read(input bit target, input int lane, input int row, input bit half, output logic [31:0] data);
    service_call(SERVICE_TABLE_READ, int'(target), lane, row, int'(half));
    data = service_result;
  endtask

  task automatic table_check(input bit target, input int lane, input int row);
    service_call(SERVICE_TABLE_CHECK, int'(target), lane, row);
  endtask

  task automatic check_counters();
    service_call(SERVICE_COUNTERS);
  endtask

  task automatic configure_standard();
    service_call(SERVICE_CONFIGURE);
  endtask

  task automatic wait_drained(int limit, string what);
    service_call(SERVICE_DRAIN, limit, 0, 0, 0, '0, what);
  endtask

  task automatic wait_ingress_empty(int limit);
    service_call(SERVICE_INGRESS_EMPTY, limit);
  endtask

  // step engine: bring-up, recovery, run end and the reset steps that fork
  localparam int STEP_START = 0;
  localparam int STEP_RECOVER = 1;
  localparam int STEP_FINISH = 2;
  localparam int STEP_FLOW_CLEAR = 3;
  localparam int STEP_ENGINE_WORKS = 4;
  localparam int STEP_RESET_IN_ACCESS = 5;
  localparam int STEP_APB_RESET_IN_ACCESS = 6;
  localparam int STEP_RANDOM_STATE = 7;

  int step_posted = 0;
  int step_served = 0;
  request_t step_request;

  task automatic load_tables();
    logic [31:0] content;
    // group equal rows so that the write data registers are set once per group
    for (int pass = 0; pass < 2; pass++) begin
      for (int value = 0; value < 256; value++) begin
        content = standard_class_row(value);
        if (alphabet_byte(value) && ((pass == 0) == (content == 0)))
          table_write(0, 0, 1, value, {32'h0, content});
      end
    end
    for (int row = 0; row < 256; row++) begin
      if ((row >> 2) < 8 && (row & 3) < 2)
        table_write(1, 0, 1, row, standard_transition_row(row >> 2, row & 3));
      if ((row >> 2) >= 32 && (row >> 2) < 42 && (row & 3) != 1)
        table_write(1, 0, 1, row, standard_transition_row(row >> 2, row & 3));
    end
  endtask

  task automatic bring_up();
    build_standard();
    set_apb_reset(0);
    set_core_reset(0);
    #60;
    set_apb_reset(1);
    @(negedge clk);
    set_core_reset(1);
    @(posedge clk);
    wait_core_ready();
    apb_expect(REG_ID, ID_VALUE, '1);
    load_tables();
    configure_standard();
  endtask

  task automatic close_run(string what);
    wait_drained(400000, what);
    wait_idle(what);
    wait_cycles(50);
    if (outstanding() != 0)
      report_outstanding();
    check_counters();
  endtask

  task automatic clear_flow_in_order(int flow);
    wait_ingress_empty(200000);
    apb_write(REG_FLOW_CLEAR, {22'h0, flow[9:0]});
    flow_clear(flow);
    gen_forget(flow);
    wait_status(32'h4, 32'h0, 100, "flow clear taken from the holding register");
  endtask

  // one reset of the given kind (1 core, 2 APB, 3 both) for exactly the minimum length
  task automatic min_reset(int kind);
    if (kind & 1)
      set_core_reset(0);
    if (kind & 2)
      set_apb_reset(0);
    #40;
    if (kind & 1)
      set_core_reset(1);
    if (kind & 2)
      set_apb_reset(1);
  endtask

  task automatic check_engine_works(int kind, string what);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int flow;
    apb_access(0, REG_ID, '0, 4'h0, rdata, error, aborted);
    if (!(kind & 1) && (error || rdata !== ID_VALUE))
      fail($sformatf("%s: first access after the reset: data %h error %0d", what, rdata, error));
    if (!error && rdata !== ID_VALUE)
      fail($sformatf("%s: ID read %h", what, rdata));
    if (kind & 1) begin
      wait_core_ready();
      configure_standard();
      gen_forget_all();
    end
    flow = pick(600, 700);
    make_payload(40);
    plant(3, PAT_A);
    gen_send(flow, 0, 1);
    make_payload(40);
    plant(7, PAT_X);
    plant(20, PAT_Z);
    gen_send(flow, 1, 1);
    wait_drained(20000, what);
  endtask

  // a reset landing in one apb_pclk cycle of a read or a write
  task automatic reset_during_access(int kind, bit write, int step);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    fork
      apb_access(write, write ? REG_TBL_WDATA_LO : REG_STATUS, 32'h77, 4'hF, rdata, error, aborted);
      begin
        @(posedge apb_pclk);
        #(10.0 * real'(step) + 1.3 + 0.7 * real'(kind));
        min_reset(kind);
      end
    join
    wait_cycles(5);
    check_engine_works(kind, $sformatf("reset kind %0d at cycle %0d of a %s", kind, step, write ? "write" : "read"));
  endtask

  // an APB reset alone in the middle of an access
  task automatic apb_reset_during_access(int k);
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] value;
    bit error;
    bit aborted;
    bit write;
    write = k % 2 == 0;
    value = 32'hA000_0000 + k;
    apb_read(REG_TBL_WDATA_LO, old_value);
    fork
      apb_access(write, write ? REG_TBL_WDATA_LO : REG_CNT_SEGMENTS, value, 4'hF, rdata, error, aborted);
      begin
        @(posedge apb_pclk);
        #(10.0 * real'(k / 2) + 2.7);
        set_apb_reset(0);
        #50;
        set_apb_reset(1);
      end
    join
    apb_access(0, REG_ID, '0, 4'h0, rdata, error, aborted);
    if (error || aborted || rdata !== ID_VALUE)
      fail($sformatf("first access after APB reset %0d: data %h error %0d", k, rdata, error));
    apb_read(REG_TBL_WDATA_LO, rdata);
    if (rdata !== old_value && !(write && rdata === value))
      fail($sformatf("TBL_WDATA_LO after APB reset in a write: %h, expected %h or %h", rdata, old_value, value));
    wait_cycles(pick(100, 900));
  endtask

  // random register state and traffic, then one reset of the given kind
  task automatic random_state_reset(int kind);
    wait_idle("random state, before the register writes");
    for (int n = 0; n < sig_entries; n++)
      if ((n < 8 || (n >= 32 && n < 42)) && chance(60))
        write_sig(n, rnd() & SIG_MASK);
    write_init({18'h0, 6'(pick(32, 41)), 2'b00, 6'(pick(0, 7))});
    set_run(1, pick(0, 63));
    apb_write(REG_TBL_WDATA_HI, rnd());
    table_cache_valid = 0;
    egress_low_percent = pick(0, 60);
    random_traffic(15, 16, 200);
    wait_cycles(pick(500, 1500));
    min_reset(kind);
    if (kind & 1)
      ing_pause = 0;
    check_engine_works(kind, $sformatf("reset kind %0d from a random state", kind));
    if (!(kind & 1)) begin
      wait_drained(60000, "random state traffic");
      wait_idle("random state traffic");
      configure_standard();
    end
  endtask

  initial begin : step_engine
    request_t r;
    forever begin
      wait (step_posted != step_served);
      r = step_request;
      case (r.op)
        STEP_START: bring_up();
        STEP_RECOVER: begin
          wait_core_ready();
          configure_standard();
        end
        STEP_FINISH: close_run(r.text);
        STEP_FLOW_CLEAR: clear_flow_in_order(r.a);
        STEP_ENGINE_WORKS: check_engine_works(r.a, r.text);
        STEP_RESET_IN_ACCESS: reset_during_access(r.a, r.b[0], r.c);
        STEP_APB_RESET_IN_ACCESS: apb_reset_during_access(r.a);
        STEP_RANDOM_STATE: random_state_reset(r.a);
        default: fail($sformatf("step engine: unknown request %0d", r.op));
      endcase
      step_served = step_posted;
    end
  end

  task automatic step_call(input int op, input int a = 0, input int b = 0, input int c = 0, input string text = "");
    step_request = '{op, a, b, c, 0, '0, text};
    step_posted++;
    wait (step_served == step_posted);
  endtask

  task automatic start_engine();
    step_call(STEP_START);
  endtask

  // after a core reset alone: tables are kept, registers are not
  task automatic recover_core();
    step_call(STEP_RECOVER);
  endtask

  task automatic finish_run(string what);
    step_call(STEP_FINISH, 0, 0, 0, what);
  endtask

  task automatic flow_clear_ordered(int flow);
    step_call(STEP_FLOW_CLEAR, flow);
  endtask

  // runs
  task automatic run_workload();
    int segments;
    int flows;
    int recent_flow [$];
    bit recent_dir [$];
    int flow;
    bit dir;
    bit clash;
    real rate;
    full_alphabet = 1;
    start_engine();
    segments = 512;
    flows = 256;
    gen_forget_all();
    opt_empty_last_percent = 0;
    for (int s = 0; s < segments; s++) begin
      do begin
        flow = pick(0, flows - 1);
        dir = chance(50);
        clash = 0;
        foreach (recent_flow[i])
          if (recent_flow[i] == flow && recent_dir[i] == dir)
            clash = 1;
      end while (clash);
      recent_flow.push_back(flow);
      recent_dir.push_back(dir);
      if (recent_flow.size() > 32) begin
        void'(recent_flow.pop_front());
        void'(recent_dir.pop_front());
      end
      make_payload(pick(512, 2048));
      gen_send(flow, dir, 0);
    end
    measure_from = 64;
    measure_to = segments - 64;
    finish_run("workload");
    rate = real'(measure_bytes) / real'(measure_end - measure_start);
    $display("workload: %0d segments, %0d bytes scanned, %0d accepts, %0d verdicts, window %0d bytes in %0d cycles",
             segments, stat_bytes, stat_accepts, cnt_verdicts, measure_bytes, measure_end - measure_start);
    $display("FIGURE bytes_per_cycle %0.3f", rate);
    $display("FIGURE lanes %0d", LANES);
    if (rate < 0.95 * real'(LANES))
      fail($sformatf("workload: %0.3f bytes per cycle, below 95%% of %0d lanes", rate, LANES));
  endtask

  // idle latency: the lanes below the target hold blocked segments, so that the lane choice lands on the target
  task automatic run_latency();
    int lanes [$];
    int worst_header;
    int worst_accept;
    int header;
    int accept;
    int flow;
    int vtime;
    longint t0;
    seen_t s;
    int header_of [LANES];
    int accept_of [LANES];
    bit far;
    full_alphabet = 0;
    start_engine();
    foreach (header_of[l]) begin
      header_of[l] = -1;
      accept_of[l] = -1;
    end
    lanes = '{0, 3, 4, 7, 8, 11, 12, 15, 1, 2, 5, 6, 9, 10, 13, 14};
    worst_header = 0;
    worst_accept = 0;
    record_verdicts = 1;
    foreach (lanes[i]) begin
      flow = 100 + lanes[i];
      if (i > 0) begin
        core_reset_pulse(50);
        recover_core();
        gen_forget_all();
      end
      if (lanes[i] > 0) begin
        make_payload(2048);
        gen_send(900, 0, 0);
        // the fillers hold more words than a lane stages ahead of its scan, so their lanes keep fewer free words
        for (int k = 1; k < lanes[i]; k++) begin
          make_payload(256);
          gen_send(900, 0, 0);
        end
        wait_ingress_empty(20000);
      end
      make_payload(32);
      plant(0, PAT_MQ);
      gen_send(flow, 0, 0);
      wait_ingress_empty(20000);
      wait_cycles(300);
      seen_queue.delete();
      make_payload(32);
      plant(0, PAT_N);
      gen_send(flow, 1, 0);
      wait_ingress_empty(20000);
      t0 = last_start_cycle;
      for (int w = 0; w < 400 && seen_queue.size() == 0; w++)
        @(posedge clk);
      if (seen_queue.size() == 0) begin
        fail($sformatf("latency lane %0d: no verdict", lanes[i]));
        continue;
      end
      s = seen_queue.pop_front();
      vtime = s.data[VRD_TIME +: 8];
      header = ((vtime - 2) - tile_time(t0)) & 255;
      accept = (tile_time(s.first_valid) - vtime) & 255;
      $display("latency lane %0d: t0 %0d, verdict time %0d, first egress cycle %0d: header_to_lookup %0d, accept_to_verdict %0d",
               lanes[i], tile_time(t0), vtime, tile_time(s.first_valid), header, accept);
      if (s.data[VRD_PENDING])
        fail($sformatf("latency lane %0d: verdict decided from the pending buffer", lanes[i]));
      header_of[lanes[i]] = header;
      accept_of[lanes[i]] = accept;
      if (header > worst_header)
        worst_header = header;
      if (accept > worst_accept)
        worst_accept = accept;
    end
    record_verdicts = 0;

    // the buses of tiles 0 and 3 pass one station, so each of their lanes must show it against every lane of tiles
    // 1 and 2. A lane choice that misses its target lane shows up here.
    for (int f = 0; f < LANES; f++) begin
      far = f / LANES_PER_TILE == 0 || f / LANES_PER_TILE == TILES - 1;
      if (!far || header_of[f] < 0)
        continue;
      for (int n = 0; n < LANES; n++) begin
        if (n / LANES_PER_TILE == 0 || n / LANES_PER_TILE == TILES - 1 || header_of[n] < 0)
          continue;
        if (header_of[f] <= header_of[n] || accept_of[f] <= accept_of[n])
          fail($sformatf("latency: lane %0d (%0d, %0d cycles) shows no station against lane %0d (%0d, %0d cycles), so the lane choice missed its target",
                         f, header_of[f], accept_of[f], n, header_of[n], accept_of[n]));
      end
    end
    finish_run("latency");
    $display("FIGURE header_to_lookup_cycles %0d", worst_header);
    $display("FIGURE accept_to_verdict_cycles %0d", worst_accept);
    if (worst_header > 14)
      fail($sformatf("header to lookup %0d cycles, limit 14", worst_header));
    if (worst_accept > 13)
      fail($sformatf("accept to verdict %0d cycles, limit 13", worst_accept));
  endtask

  // pending buffer with several flows: the request bits are remapped to 9 and 27, so that replays read match bits
  // above 7 and above 23. Timing rests on one byte per cycle, each request matching near its end, long after the
  // accepts of its response.
  task automatic pending_many_flows();
    wait_drained(40000, "before the pending case");
    wait_idle("before the pending case");
    write_sig(ST_A, sig_word(1, 0, 0, 41, 0));
    write_sig(ST_MQ, sig_word(1, 0, 0, 27, 0));
    write_sig(ST_X, sig_word(1, 1, 1, 40, 9));
    write_sig(ST_N, sig_word(1, 1, 1, 43, 27));

    // fill all 64 entries: 46 of flow 300, one of 301, 17 of 302; the save of 301 frees entry 46 alone, and the
    // match of 303 must take it
    make_payload(2048);
    plant(2040, PAT_A);
    gen_send(300, 0, 0);
    make_payload(1400);
    plant(1390, PAT_MQ);
    gen_send(301, 0, 0);
    make_payload(2048);
    plant(2040, PAT_A);
    gen_send(302, 0, 0);
    make_payload(2048);
    plant(2040, PAT_MQ);
    gen_send(303, 0, 0);
    make_payload(400);
    for (int k = 0; k < 46; k++)
      plant(10 + 2 * k, PAT_X);
    gen_send(300, 1, 0);
    make_payload(400);
    plant(250, PAT_N);
    gen_send(301, 1, 0);
    make_payload(600);
    for (int k = 0; k < 17; k++)
      plant(450 + 2 * k, PAT_X);
    gen_send(302, 1, 0);
    make_payload(1600);
    plant(1400, PAT_N);
    gen_send(303, 1, 0);
    wait_drained(40000, "pending buffer filled by four flows");
    wait_idle("pending buffer filled by four flows");
    check_counters();

    // entries 0 to 15 and 32 to 47 of flow 1023, the others of flow 751, so that every entry's neighbour sixteen
    // away holds the other flow; both tags have most bits set, and only 1023 earns its request bit
    make_payload(2048);
    plant(2040, PAT_A);
    gen_send(1023, 0, 0);
    make_payload(2048);
    gen_send(751, 0, 0);
    make_payload(512);
    for (int k = 0; k < 16; k++) begin
      plant(10 + 2 * k, PAT_X);
      plant(250 + 2 * k, PAT_X);
    end
    gen_send(1023, 1, 0);
    make_payload(512);
    for (int k = 0; k < 16; k++) begin
      plant(130 + 2 * k, PAT_X);
      plant(370 + 2 * k, PAT_X);
    end
    gen_send(751, 1, 0);
    wait_drained(40000, "pending entries of two flows in blocks of sixteen");
    wait_idle("pending entries of two flows in blocks of sixteen");

    // flow 312 holds entries 0 to 42, so entry 42 is the last of its replays
    make_payload(2048);
    plant(2040, PAT_A);
    gen_send(312, 0, 0);
    make_payload(200);
    for (int k = 0; k < 43; k++)
      plant(10 + 2 * k, PAT_X);
    gen_send(312, 1, 0);
    wait_drained(40000, "one pending entry left to a flow");
    wait_idle("one pending entry left to a flow");

    // inserts of two flows interleaved cycle by cycle; only flow 314 earns its request bit
    make_payload(2048);
    plant(2040, PAT_A);
    gen_send(314, 0, 0);
    make_payload(2048);
    gen_send(315, 0, 0);
    for (int f = 314; f < 316; f++) begin
      make_payload(200);
      for (int k = 0; k < 20; k++)
        plant(10 + 4 * k + (f - 314), PAT_X);
      gen_send(f, 1, 0);
    end
    wait_drained(40000, "interleaved pending entries of two flows");
    wait_idle("interleaved pending entries of two flows");
    check_counters();

    // pending entries taken after a pause: flow 317 takes entries 0 to 36 and flow 318 those from 37 on. Only 317
    // earns its request bit, so an entry that kept the tag of the flow before it gives a verdict to 318.
    make_payload(2048);
    plant(2040, PAT_A);
    gen_send(317, 0, 0);
    make_payload(2048);
    gen_send(318, 0, 0);
    make_payload(200);
    for (int k = 0; k < 37; k++)
      plant(10 + 2 * k, PAT_X);
    gen_send(317, 1, 0);
    make_payload(200);
    for (int k = 0; k < 10; k++)
      plant(120 + 2 * k, PAT_X);
    gen_send(318, 1, 0);
    wait_drained(40000, "pending entries taken after a pause");
    wait_idle("pending entries taken after a pause");
    check_counters();

    // a wait-flagged response in every lane and context: one long request takes the lowest free lane and fifteen
    // short responses of its flow take the other lanes, each fetching only after the one before it is saved, so
    // their start fields come long after their data. In rounds 1, 4 and 6 a short request first takes lane 0, so the
    // long one lands in lane 1, and round 2 puts one segment in every lane. That gives every lane a response in
    // both of its contexts.
    for (int round = 0; round < 7; round++) begin
      if (round == 2) begin
        for (int l = 0; l < LANES; l++) begin
          make_payload(64);
          gen_send(380 + l, 0, 0);
        end
      end else begin
        if (round == 1 || round == 4 || round == 6) begin
          make_payload(64);
          gen_send(379, 0, 0);
        end
        make_payload(2048);
        plant(2030, PAT_A);
        plant(2040, PAT_MQ);
        gen_send(360 + round, 0, 0);
        for (int k = 0; k < LANES - 1; k++) begin
          make_payload(64);
          plant(10, PAT_X);
          plant(40, PAT_N);
          gen_send(360 + round, 1, 0);
        end
      end
      wait_drained(40000, "wait flag in every lane");
      wait_idle("wait flag in every lane");
    end
    check_counters();
    for (int n = 0; n < 64; n++)
      if (sig_table[n] !== standard_sig[n])
        write_sig(n, standard_sig[n]);
  endtask

  task automatic run_ordering();
    logic [31:0] seq;
    longint t0;
    int idle_lookup;
    int lookup;
    full_alphabet = 0;
    start_engine();
    gen_forget_all();

    // R3: the pending matches of R1 are decided at the save of Q1, before the mismatching Q2 clears the bits
    pend_rule[10] = 2;
    make_payload(1024);
    plant(1022, PAT_A);
    gen_send(10, 0, 0);
    make_payload(256);
    plant(10, PAT_X);
    plant(100, PAT_X);
    gen_send(10, 1, 0);
    make_payload(64);
    gen_send(10, 0, 1);
    wait_drained(20000, "R3");
    pend_rule[10] = 0;
    make_payload(64);
    plant(5, PAT_X);
    gen_send(10, 1, 0);

    // R4: the request bit is already set, so the wait-flagged match is decided at once
    pend_rule[11] = 1;
    make_payload(2048);
    plant(8, PAT_A);
    gen_send(11, 0, 0);
    make_payload(200);
    plant(100, PAT_X);
    plant(150, PAT_X);
    gen_send(11, 1, 0);
    wait_drained(20000, "R4");
    wait_idle("R4");
    pend_rule[11] = 0;

    // S1, lost match: R1 must not fetch before the held Q2 that sets its bit
    make_payload(1536);
    gen_send(12, 0, 0);
    make_payload(64);
    plant(2, PAT_A);
    gen_send(12, 0, 0);
    make_payload(128);
    plant(4, PAT_X);
    gen_send(12, 1, 0);
    wait_drained(20000, "S1 lost match");
    wait_idle("S1 lost match");

    // S1, hang: R1 lands in the lane behind the held Q16 and must not fetch before it
    make_payload(1536);
    gen_send(13, 0, 0);
    for (int k = 2; k <= 15; k++) begin
      make_payload(96);
      gen_send(13, 0, 0);
    end
    make_payload(64);
    plant(10, PAT_A);
    gen_send(13, 0, 0);
    make_payload(64);
    plant(20, PAT_X);
    gen_send(13, 1, 0);
    wait_drained(40000, "S1 hang");
    wait_idle("S1 hang");

    // S2: the first response of a new connection keeps the matches of its first request
    make_payload(64);
    plant(3, PAT_A);
    gen_send(14, 0, 0);
    make_payload(64);
    plant(30, PAT_X);
    gen_send(14, 1, 0);
    wait_drained(20000, "S2 setup");
    wait_idle("S2 setup");
    make_payload(512);
    plant(2, PAT_A);
    gen_send(14, 0, 1);
    make_payload(128);
    plant(20, PAT_X);
    send_segment(14, 1, 32'h0BAD_0000);
    gen_next[14][1] = 32'h0BAD_0000 + 128;
    wait_drained(20000, "S2");
    wait_idle("S2");

    // R8: a reused flow index whose server speaks first loses the old request matches
    make_payload(64);
    plant(3, PAT_A);
    gen_send(15, 0, 0);
    make_payload(64);
    plant(30, PAT_X);
    gen_send(15, 1, 0);
    wait_drained(20000, "R8 setup");
    wait_idle("R8 setup");
    make_payload(64);
    plant(12, PAT_X);
    send_segment(15, 1, gen_next[15][1] + 32'h1000);
    gen_next[15][1] = gen_next[15][1] + 32'h1000 + 64;
    make_payload(64);
    gen_send(15, 0, 1);
    make_payload(64);
    plant(40, PAT_X);
    gen_send(15, 1, 0);
    wait_drained(20000, "R8");
    wait_idle("R8");

    // S5: a cleared row with next sequence 0 starts from the initial states, without a mismatch
    write_init({18'h0, 6'd33, 2'b00, 6'd1});
    wait_status(32'h4, 32'h0, 20, "INIT_STATE write");
    make_payload(64);
    payload[0] = class_byte(0, 2);
    send_segment(16, 0, 32'h0);
    make_payload(64);
    payload[0] = class_byte(1, 2);
    send_segment(16, 1, 32'h0);
    wait_drained(20000, "S5 fresh flow");
    wait_idle("S5 fresh flow");
    make_payload(64);
    send_segment(17, 0, 32'h40);
    wait_drained(20000, "S5 setup");
    wait_idle("S5 setup");
    flow_clear_ordered(17);
    make_payload(64);
    payload[0] = class_byte(0, 2);
    send_segment(17, 0, 32'h0);
    make_payload(64);
    payload[0] = class_byte(1, 2);
    send_segment(17, 1, 32'h0);
    wait_drained(20000, "S5 cleared flow");
    wait_idle("S5 cleared flow");
    write_init(standard_init);
    wait_status(32'h4, 32'h0, 20, "INIT_STATE write");

    // opposite directions back to back on one flow, with the match on the last request byte
    for (int k = 0; k < 6; k++) begin
      make_payload(32 + 32 * k);
      plant(payload.size() - 2, PAT_A);
      gen_send(18, 0, 0);
      make_payload(32);
      plant(0, PAT_X);
      plant(30, PAT_Z);
      gen_send(18, 1, 0);
    end

    // the response arrives first, so its match is dropped without waiting
    make_payload(64);
    plant(5, PAT_X);
    gen_send(19, 1, 0);
    make_payload(64);
    plant(5, PAT_A);
    gen_send(19, 0, 0);

    wait_drained(20000, "back to back");
    wait_idle("back to back");

    // protocol models, case 1: Q0's slot frees and is taken by the younger Q4 while Q2 still waits for R1
    make_payload(128);
    gen_send(24, 0, 0);
    make_payload(2048);
    gen_send(24, 1, 0);
    make_payload(64);
    plant(20, PAT_A);
    gen_send(24, 0, 0);
    wait_ingress_empty(20000);
    wait_cycles(400);
    make_payload(64);
    gen_send(25, 0, 0);
    wait_ingress_empty(20000);
    wait_cycles(300);
    make_payload(64);
    gen_send(24, 0, 0);
    make_payload(64);
    plant(10, PAT_X);
    gen_send(24, 1, 0);
    wait_drained(20000, "protocol case 1");
    wait_idle("protocol case 1");
    check_counters();

    // protocol models, case 2: R2 mismatches while Q0 scans towards its only match at byte 2,000
    flow_clear_ordered(26);
    make_payload(2048);
    plant(1999, PAT_A);
    gen_send(26, 0, 0);
    make_payload(64);
    gen_send(26, 1, 0);
    seq = gen_next[26][1] - 64;
    make_payload(64);
    plant(9, PAT_X);
    send_segment(26, 1, seq + 1000);
    gen_next[26][1] = seq + 1000 + 64;
    wait_drained(20000, "protocol case 2");
    wait_idle("protocol case 2");
    check_counters();
    make_payload(64);
    plant(9, PAT_A);
    gen_send(26, 0, 0);
    wait_drained(20000, "protocol case 2, next request");
    wait_idle("protocol case 2, next request");
    make_payload(64);
    plant(9, PAT_X);
    gen_send(26, 1, 0);
    wait_drained(20000, "protocol case 2, next response");

    // protocol models, case 3: R1's match waits for Q0 and is earned at byte 400, then R2 mismatches before Q0's
    // save. Q0 matches at byte 400, not 100, because here Q0 already scans while R1's data is still at ingress.
    flow_clear_ordered(27);
    pend_rule[27] = 2;
    make_payload(2048);
    plant(399, PAT_A);
    gen_send(27, 0, 0);
    make_payload(512);
    plant(9, PAT_X);
    gen_send(27, 1, 0);
    seq = gen_next[27][1] - 512;
    make_payload(64);
    plant(9, PAT_X);
    send_segment(27, 1, seq + 1000);
    gen_next[27][1] = seq + 1000 + 64;
    wait_drained(20000, "protocol case 3");
    wait_idle("protocol case 3");
    pend_rule[27] = 0;
    check_counters();

    // protocol models, case 4: flows 0, 4 and 8 share bank 0; first their saved states and request matches
    make_payload(32);
    plant(0, PAT_MQ);
    payload[31] = class_byte(0, 1);
    gen_send(0, 0, 0);
    for (int f = 4; f <= 8; f += 4) begin
      make_payload(32);
      plant(10, PAT_A);
      payload[31] = class_byte(0, 1);
      gen_send(f, 0, 0);
    end
    for (int f = 0; f <= 8; f += 4) begin
      make_payload(32);
      payload[31] = class_byte(1, 1);
      gen_send(f, 1, 0);
    end
    wait_drained(20000, "protocol case 4 setup");
    wait_idle("protocol case 4 setup");

    // idle reference: a response of flow 8 whose first byte completes X from its saved state
    opt_empty_last_percent = 0;
    record_verdicts = 1;
    seen_queue.delete();
    make_payload(32);
    payload[0] = class_byte(1, 2);
    gen_send(8, 1, 0);
    wait_drained(20000, "protocol case 4 idle reference");
    t0 = last_start_cycle;
    idle_lookup = -1;
    if (seen_queue.size() == 1)
      idle_lookup = ((int'(seen_queue[0].data[VRD_TIME +: 8]) - 2) - tile_time(t0)) & 255;
    else
      fail($sformatf("protocol case 4: %0d verdicts for the idle reference", seen_queue.size()));
    wait_idle("protocol case 4 idle reference");

    // three one-beat segments on consecutive beats; A and X only match from the saved states
    seen_queue.delete();
    make_payload(32);
    payload[0] = class_byte(0, 2);
    gen_send(0, 0, 0);
    make_payload(32);
    payload[0] = class_byte(1, 2);
    gen_send(0, 1, 0);
    make_payload(32);
    payload[0] = class_byte(1, 2);
    gen_send(4, 1, 0);
    wait_drained(20000, "protocol case 4");
    t0 = last_start_cycle;
    lookup = -1;
    foreach (seen_queue[i]) begin
      if (seen_queue[i].data[VRD_FLOW +: FLOW_BITS] == 4) begin
        lookup = ((int'(seen_queue[i].data[VRD_TIME +: 8]) - 2) - tile_time(t0)) & 255;
        if (seen_queue[i].data[VRD_PENDING])
          fail("protocol case 4: the flow 4 verdict came from the pending buffer");
      end
    end
    record_verdicts = 0;
    opt_empty_last_percent = 20;
    $display("ordering: bank case header to lookup %0d cycles, idle %0d", lookup, idle_lookup);
    if (lookup < 0 || idle_lookup < 0 || lookup > idle_lookup + 4)
      fail($sformatf("protocol case 4: first lookup of flow 4 after %0d cycles, idle %0d, at most 4 more allowed", lookup, idle_lookup));

    pending_many_flows();

    finish_run("ordering");
    if (cnt_mismatch == 0 || cnt_nomatch == 0)
      fail("ordering run exercised no mismatch or no dropped match");
  endtask

  task automatic run_burst();
    longint other_start;
    longint other_end;
    longint first_arrival;
    longint last_arrival;
    int scanned;
    real rate;
    seen_t s;
    full_alphabet = 0;
    start_engine();
    gen_forget_all();

    // a burst of one flow, followed by other flows that must keep flowing to the free lanes
    for (int k = 0; k < 8; k++) begin
      make_payload(1024);
      plant(0, PAT_Z);
      plant(1021, PAT_Z);
      gen_send(20, 1, 0);
    end
    wait_ingress_empty(20000);
    other_start = cycle;
    for (int k = 0; k < 8; k++) begin
      make_payload(1024);
      plant(0, PAT_Z);
      gen_send(30 + k, 1, 0);
    end
    wait_ingress_empty(20000);
    other_end = cycle;
    $display("burst: 8 segments of other flows taken in %0d cycles", other_end - other_start);
    if (other_end - other_start > 1024)
      fail($sformatf("ingress of other flows took %0d cycles behind a one-flow burst, expected at most 1024", other_end - other_start));
    wait_drained(40000, "burst phase 1");
    wait_idle("burst phase 1");

    // a long burst fills the lanes and scans at one byte per cycle
    record_verdicts = 1;
    seen_queue.delete();
    for (int k = 0; k < 24; k++) begin
      make_payload(1024);
      plant(0, PAT_Z);
      plant(1021, PAT_Z);
      gen_send(21, 1, 0);
    end
    wait_drained(60000, "burst phase 2");
    record_verdicts = 0;
    first_arrival = -1;
    last_arrival = -1;
    foreach (seen_queue[i]) begin
      s = seen_queue[i];
      if (s.data[VRD_FLOW +: FLOW_BITS] == 21) begin
        if (first_arrival < 0)
          first_arrival = s.arrival;
        last_arrival = s.arrival;
      end
    end
    scanned = 24 * 1024 - 3;
    rate = real'(scanned) / real'(last_arrival - first_arrival);
    $display("burst: %0d bytes of one flow scanned in %0d cycles, %0.3f bytes per cycle", scanned, last_arrival - first_arrival, rate);
    if (rate < 0.90)
      fail($sformatf("burst of one flow scanned at %0.3f bytes per cycle, expected at least 0.90", rate));

    // two interleaved bursts of one flow, both directions
    for (int k = 0; k < 10; k++) begin
      make_payload(pick(200, 700));
      plant_random(0, 2);
      gen_send(22, 0, 0);
      make_payload(pick(200, 700));
      plant_random(1, 2);
      gen_send(22, 1, 0);
    end
    wait_drained(40000, "burst phase 3");
    wait_idle("burst phase 3");

    dense_accept_rate();
    finish_run("burst");
  endtask

  // lanes 0 to 3 scan responses that accept on every eighth byte, each accept a verdict at once. The tile then
  // sends half an event per cycle, so no lane's event queue holds more than one event and no lane may stall.
  task automatic dense_accept_rate();
    longint first_arrival [4];
    longint last_arrival [4];
    int flow;
    real rate;
    for (int l = 0; l < 4; l++) begin
      make_payload(32);
      plant(0, PAT_MQ);
      gen_send(23 + 4 * l, 0, 0);
    end
    wait_drained(20000, "dense accepts setup");
    wait_idle("dense accepts setup");
    record_verdicts = 1;
    seen_queue.delete();
    for (int l = 0; l < 4; l++) begin
      make_payload(2048);
      for (int i = 0; i < 2048; i += 8)
        payload[i] = 8'hA5;
      gen_send(23 + 4 * l, 1, 0);
    end
    wait_drained(40000, "dense accepts");
    record_verdicts = 0;
    foreach (first_arrival[l]) begin
      first_arrival[l] = -1;
      last_arrival[l] = -1;
    end
    foreach (seen_queue[i]) begin
      flow = int'(seen_queue[i].data[VRD_FLOW +: FLOW_BITS]);
      if (flow >= 23 && flow < 39 && (flow - 23) % 4 == 0) begin
        if (first_arrival[(flow - 23) / 4] < 0)
          first_arrival[(flow - 23) / 4] = seen_queue[i].arrival;
        last_arrival[(flow - 23) / 4] = seen_queue[i].arrival;
      end
    end
    for (int l = 0; l < 4; l++) begin
      rate = real'(2040) / real'(last_arrival[l] - first_arrival[l]);
      $display("burst: segment %0d with an accept every 8 bytes scanned at %0.3f bytes per cycle", l, rate);
      if (first_arrival[l] < 0 || rate < 0.99)
        fail($sformatf("segment %0d with an accept every 8 bytes scanned at %0.3f bytes per cycle, expected 1", l, rate));
    end
  endtask

  task automatic run_errors();
    logic [31:0] data;
    logic [31:0] seq;
    full_alphabet = 0;
    start_engine();
    gen_forget_all();

    // register access errors
    apb_read_refused(16'h018, "unmapped address");
    apb_read_refused(16'h040, "unmapped address");
    apb_read_refused(16'h300, "unmapped address");
    apb_read_refused(16'hFFFC, "unmapped address");
    apb_write_refused(16'h210, 32'h1, 4'hF, "unmapped address");
    apb_write_refused(16'h01C, 32'h1, 4'hF, "unmapped address");
    apb_write_refused(REG_ID, 32'h0, 4'hF, "write to ID");
    apb_write_refused(REG_CNT_SEGMENTS, 32'h1234, 4'hF, "write to a counter");
    apb_write_refused(REG_TBL_RDATA, 32'h1234, 4'hF, "write to TBL_RDATA");
    apb_write_refused(REG_CTRL, 32'h0, 4'h7, "partial strobe");
    apb_write_refused(REG_CTRL, 32'h0, 4'h0, "empty strobe");
    apb_write_refused(REG_SIG + 16'(4 * ST_X), 32'h0, 4'hE, "partial strobe");
    apb_expect(REG_CTRL, {18'h0, 6'(MIN_FREE_RESET), 8'h01}, 32'h3F01);
    apb_expect(REG_SIG + 16'(4 * ST_X), standard_sig[ST_X], SIG_MASK);
    apb_expect(16'h003, ID_VALUE, '1);
    apb_expect(REG_CNT_SEGMENTS, 32'h0, '1);
    apb_write_refused(REG_TBL_CMD, {16'h0, 16'h10FF}, 4'hF, "table write while running");
    apb_write_refused(REG_COMMAND, 32'h1, 4'hF, "clear_all while running");
    apb_expect(REG_COMMAND, 32'h0, '1);
    apb_expect(REG_FLOW_CLEAR, 32'h0, '1);
    apb_expect(REG_TBL_CMD, 32'h0, '1);

    // zero-length segments
    payload.delete();
    seq = 32'h1000;
    send_segment(40, 0, seq);
    make_payload(64);
    plant(62, PAT_A);
    send_segment(40, 0, seq);
    payload.delete();
    send_segment(40, 0, seq + 64);
    payload.delete();
    send_segment(40, 0, seq + 5000);
    make_payload(40);
    plant(10, PAT_A);
    send_segment(40, 0, seq + 5000);
    opt_keep_junk = 1;
    payload.delete();
    send_segment(40, 1, 32'h2000);
    opt_keep_junk = 0;
    make_payload(64);
    plant(20, PAT_X);
    send_segment(40, 1, 32'h2000);
    opt_empty_last_percent = 100;
    make_payload(96);
    plant(60, PAT_X);
    send_segment(40, 1, 32'h2000 + 64);
    opt_empty_last_percent = 0;

    // oversize: cut at 2,048 bytes, the rest dropped
    make_payload(2100);
    plant(2045, PAT_Z);
    plant(2060, PAT_Z);
    send_segment(41, 1, 32'h7000);
    make_payload(64);
    plant(1, PAT_Z);
    send_segment(41, 1, 32'h7000 + 2048);
    make_payload(3000);
    plant(100, PAT_Z);
    plant(2900, PAT_Z);
    send_segment(41, 1, 32'h9000);
    make_payload(64);
    send_segment(41, 1, 32'h9000 + 3000);

    // sequence gaps: restart from the initial state, clear the request matches
    make_payload(64);
    payload[63] = class_byte(0, 1);
    send_segment(42, 0, 32'hFFFF_FFE0);
    make_payload(64);
    payload[0] = class_byte(0, 2);
    send_segment(42, 0, 32'h20);
    make_payload(64);
    plant(30, PAT_X);
    send_segment(42, 1, 32'h100);
    wait_drained(20000, "gap setup");
    wait_idle("gap setup");
    make_payload(64);
    payload[0] = class_byte(0, 2);
    send_segment(42, 0, 32'h5555);
    make_payload(64);
    plant(30, PAT_X);
    send_segment(42, 1, 32'h140);

    // framing: a start beat inside an open segment closes it
    make_payload(200);
    plant(40, PAT_Z);
    plant(150, PAT_Z);
    send_segment(43, 1, 32'h300, 4);
    make_payload(64);
    plant(10, PAT_Z);
    send_segment(44, 1, 32'h400);
    make_payload(64);
    plant(10, PAT_Z);
    send_segment(43, 1, 32'h300 + 128);

    // discards: beats outside a segment
    send_discard_beats(3);
    make_payload(33);
    send_segment(44, 1, 32'h440);
    send_discard_beats(2);
    wait_drained(40000, "errors traffic");
    wait_idle("errors traffic");

    // an empty segment saves its start state: lane 0 first ends a response in state 33, then takes an empty
    // request segment, whose flow must continue from the request's initial state
    make_payload(32);
    payload[31] = class_byte(1, 1);
    send_segment(46, 1, 32'h500);
    wait_drained(20000, "empty segment setup");
    wait_idle("empty segment setup");
    payload.delete();
    send_segment(47, 0, 32'h600);
    wait_drained(20000, "empty segment");
    wait_idle("empty segment");
    make_payload(64);
    plant(0, PAT_A);
    send_segment(47, 0, 32'h600);
    make_payload(64);
    plant(10, PAT_X);
    send_segment(47, 1, 32'h700);
    wait_drained(20000, "after the empty segment");
    wait_idle("after the empty segment");

    // one-byte segments
    // a lane that waits takes byte 0 from the start beat, and its walk ends only after the empty closing beat,
    // with the segment's one word already fetched. the lane must release that word, so it is idle again and
    // scans the next segment from its own words.
    for (int f = 0; f < 16; f++) begin
      make_payload(1);
      plant(0, PAT_MQ);
      send_segment(48 + f, 0, 32'h800 + 32'(f));
    end
    wait_drained(20000, "one-byte segments");
    wait_idle("one-byte segments");
    for (int f = 0; f < 16; f++) begin
      make_payload(1);
      plant(0, PAT_N);
      send_segment(48 + f, 1, 32'h900 + 32'(f));
    end
    for (int f = 0; f < 16; f++) begin
      make_payload(64);
      plant(5, PAT_N);
      plant(37, PAT_N);
      send_segment(48 + f, 1, 32'h901 + 32'(f));
    end
    wait_drained(20000, "after the one-byte segments");
    wait_idle("after the one-byte segments");

    // pending buffer full: 100 wait-flagged matches while the request scans, 64 fit
    pend_limit[45] = PENDING_ENTRIES;
    pend_used[45] = 0;
    make_payload(2048);
    plant(2046, PAT_A);
    send_segment(45, 0, 32'h0);
    make_payload(220);
    for (int k = 0; k < 100; k++)
      plant(10 + 2 * k, PAT_X);
    send_segment(45, 1, 32'h0);
    wait_drained(40000, "pending full");
    wait_idle("pending full");
    pend_limit[45] = -1;
    apb_expect(REG_STATUS, 32'h100, 32'h100);
    apb_write(REG_STATUS, 32'h0);
    apb_expect(REG_STATUS, 32'h100, 32'h100);
    check_counters();
    apb_write(REG_STATUS, 32'h100);
    pending_overflow = 0;
    apb_expect(REG_STATUS, 32'h0, 32'h100);

    finish_run("errors");
    if (cnt_oversize != 2 || cnt_framing != 1 || cnt_discarded != 5 || cnt_pend_full != 100 - PENDING_ENTRIES)
      fail($sformatf("errors run model counts: oversize %0d framing %0d discarded %0d pend_full %0d", cnt_oversize, cnt_framing, cnt_discarded, cnt_pend_full));
  endtask

  task automatic run_random();
    full_alphabet = 0;
    start_engine();
    gen_forget_all();
    opt_keep_junk = 1;
    opt_user_junk = 1;
    opt_empty_last_percent = 30;
    opt_gap_percent = 5;
    egress_mode = 1;
    for (int phase = 0; phase < 6; phase++) begin
      egress_low_percent = pick(0, 70);
      random_traffic(50, 24, 0);
      if (phase % 2 == 1)
        flow_clear_ordered(pick(0, 23));
    end

    // short responses back to back, so that a lane often runs dry with both contexts waiting for their saves while
    // start beats of other lanes pass on the segment bus. Each begins with a pattern whose request bit is set, so a
    // lane that takes a byte of another lane loses a verdict. Held segments of flow 29 in the lanes below make each
    // lane of tile 0 in turn the first choice.
    wait_drained(400000, "random phases");
    wait_idle("random phases");
    for (int f = 30; f < 62; f++) begin
      make_payload(32);
      plant(0, PAT_A);
      gen_send(f, 0, 1);
    end
    wait_drained(20000, "short segments setup");
    wait_idle("short segments setup");
    egress_low_percent = 20;
    for (int target = 0; target < LANES_PER_TILE; target++) begin
      if (target > 0) begin
        make_payload(1024);
        gen_send(29, 0, 0);
        for (int k = 1; k < target; k++) begin
          make_payload(256);
          gen_send(29, 0, 0);
        end
        wait_ingress_empty(20000);
      end
      for (int k = 0; k < 30; k++) begin
        make_payload(pick(2, 64));
        plant(0, PAT_X);
        gen_send(pick(30, 61), 1, 0);
      end
      wait_drained(40000, "short segments");
    end
    finish_run("random");
  endtask

  task automatic run_core_reset();
    int reset_beats;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    logic [31:0] r50;
    full_alphabet = 0;
    start_engine();
    gen_forget_all();
    opt_user_junk = 1;

    // signature entries that traffic never reads, to be cleared by the reset
    for (int n = 0; n < 64; n++)
      if (standard_sig[n] == 0)
        write_sig(n, (rnd() & SIG_MASK) | 32'h1);

    // R5: flow 50 has its request bit set and a response scanning when the reset comes
    make_payload(64);
    plant(3, PAT_A);
    gen_send(50, 0, 0);
    wait_ingress_empty(20000);
    wait_cycles(300);
    make_payload(2048);
    plant(1500, PAT_X);
    gen_send(50, 1, 0);
    r50 = gen_next[50][1];
    random_traffic(30, 20, 100);

    // land in the middle of a segment, with a data beat valid, while half of the queued beats are still to go
    reset_beats = beat_queue.size() / 2;
    while (beat_queue.size() > reset_beats)
      @(posedge clk);
    while (!(beat_active && !current_beat.user[43] && !current_beat.last))
      @(posedge clk);
    @(negedge clk);
    set_core_reset(0);
    fork
      begin
        #80;
        apb_access(0, REG_STATUS, '0, 4'h0, rdata, error, aborted);
        if (!error || apb_last_waits != 1)
          fail($sformatf("APB access during core reset: error %0d after %0d access cycles, expected PSLVERR in the first", error, apb_last_waits));
      end
      #200;
    join
    @(negedge clk);
    set_core_reset(1);

    // an access in the first cycle after the reset: refused while the core is still seen in reset, else correct
    apb_access(0, REG_ID, '0, 4'h0, rdata, error, aborted);
    if (!error && rdata !== ID_VALUE)
      fail($sformatf("ID read right after core reset returned %h", rdata));
    $display("core reset: first access after the reset %s", error ? "refused" : "served");
    recover_core();
    gen_forget_all();
    for (int n = 0; n < 64; n++)
      apb_expect(REG_SIG + 16'(4 * n), standard_sig[n], '1);

    // after the reset: no stale match and no stale busy bit on flow 50
    make_payload(64);
    plant(10, PAT_X);
    send_segment(50, 1, r50);
    make_payload(64);
    plant(3, PAT_A);
    gen_send(50, 0, 0);
    make_payload(64);
    plant(10, PAT_X);
    send_segment(50, 1, r50 + 64);
    random_traffic(20, 20, 100);
    finish_run("core_reset");
    if (cnt_discarded == 0)
      fail("core reset run discarded no beat after the reset");
  endtask

  task automatic run_apb_reset();
    full_alphabet = 0;
    start_engine();
    gen_forget_all();
    egress_mode = 1;
    egress_low_percent = 20;
    random_traffic(60, 20, 0);
    for (int k = 0; k < 12; k++)
      step_call(STEP_APB_RESET_IN_ACCESS, k);
    table_cache_valid = 0;
    random_traffic(20, 20, 0);
    finish_run("apb_reset");
  endtask

  task automatic run_reset_min();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits_read;
    int waits_write;
    full_alphabet = 0;
    start_engine();
    gen_forget_all();
    egress_mode = 1;

    // random start state, then each reset alone and both together
    for (int kind = 1; kind <= 3; kind++)
      step_call(STEP_RANDOM_STATE, kind);
    wait_drained(60000, "random state traffic");
    wait_idle("random state traffic");
    configure_standard();
    egress_mode = 0;

    // transfer lengths
    apb_access(0, REG_STATUS, '0, 4'h0, rdata, error, aborted);
    waits_read = apb_last_waits;
    apb_access(1, REG_TBL_WDATA_LO, 32'h5, 4'hF, rdata, error, aborted);
    waits_write = apb_last_waits;
    $display("reset_min: read takes %0d access cycles, write %0d", waits_read, waits_write);

    // a reset landing in each apb_pclk cycle of a read and of a write
    for (int kind = 1; kind <= 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int step = 0; step < (write ? waits_write : waits_read) + 3; step++)
          step_call(STEP_RESET_IN_ACCESS, kind, write, step);
    finish_run("reset_min");
  endtask

  task automatic run_egress_hold();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int accepted;
    int refused_at;
    int clear_flows [3];
    full_alphabet = 0;
    start_engine();
    gen_forget_all();
    egress_mode = 2;

    // enough verdicts to fill the egress queue and stop the condition unit
    for (int f = 60; f < 68; f++) begin
      make_payload(128);
      for (int k = 0; k < 5; k++)
        plant(10 + 20 * k, PAT_Z);
      gen_send(f, 1, 0);
    end
    clear_flows = '{70, 71, 72};
    foreach (clear_flows[i]) begin
      make_payload(128);
      plant(5, PAT_A);
      gen_send(clear_flows[i], 0, 0);
      make_payload(128);
      plant(50, PAT_X);
      gen_send(clear_flows[i], 1, 0);
    end
    wait_ingress_empty(20000);
    wait_cycles(3000);
    if (egr_tvalid !== 1'b1)
      fail("egress holds no verdict while egr_tready is low");

    // register reads complete while egress is held
    apb_expect(REG_ID, ID_VALUE, '1);
    apb_expect(REG_STATUS, 32'h0, 32'h1);
    apb_expect(REG_CNT_SEGMENTS, cnt_segments, '1);
    apb_expect(REG_SIG + 16'(4 * ST_X), standard_sig[ST_X], SIG_MASK);
    apb_expect(REG_INIT_STATE, standard_init, 32'h3F3F);

    // S3: the clear of flow 70 waits for its segments in the lanes; a later segment waits for the clear
    apb_write(REG_FLOW_CLEAR, 32'd70);
    flow_clear(70);
    wait_status(32'h4, 32'h0, 20, "first flow clear taken by the dispatcher");
    make_payload(64);
    plant(20, PAT_X);
    gen_send(70, 1, 0);
    wait_ingress_empty(20000);

    // S4: posted writes while the holding register is full are refused
    accepted = 1;
    refused_at = -1;
    for (int i = 1; i < 3 && refused_at < 0; i++) begin
      apb_access(1, REG_FLOW_CLEAR, clear_flows[i], 4'hF, rdata, error, aborted);
      if (error) begin
        refused_at = i;
        apb_expect(REG_STATUS, 32'h4, 32'h4);
      end else begin
        accepted++;
        flow_clear(clear_flows[i]);
      end
    end
    if (refused_at < 0)
      fail("no posted write was refused while egress was held");
    $display("egress_hold: %0d flow clears posted, the next one refused", accepted);
    apb_write_refused(REG_SIG + 16'(4 * 50), 32'h1, 4'hF, "SIG write with the holding register full");
    apb_write_refused(REG_INIT_STATE, 32'h0505, 4'hF, "INIT_STATE write with the holding register full");
    apb_expect(REG_STATUS, 32'h4, 32'h4);
    apb_expect(REG_CNT_VERDICTS, 32'h0, '1);

    // release
    egress_mode = 1;
    egress_low_percent = 30;
    wait_drained(40000, "egress release");
    wait_idle("egress release");
    apb_expect(REG_STATUS, 32'h0, 32'h4);
    apb_expect(REG_SIG + 16'(4 * 50), 32'h0, SIG_MASK);
    apb_expect(REG_INIT_STATE, standard_init, 32'h3F3F);

    // the cleared flows restart without a mismatch, the others continue
    foreach (clear_flows[i]) begin
      make_payload(64);
      plant(10, PAT_X);
      gen_send(clear_flows[i], 1, 0);
    end
    egress_mode = 0;
    random_traffic(30, 12, 60);
    wait_drained(40000, "egress hold traffic");
    wait_idle("egress hold traffic");

    // fetches queue up behind a stopped pipeline; their flows continue at sequences with bit 31 clear
    for (int f = 90; f < 96; f++) begin
      make_payload(64);
      send_segment(f, 0, 32'h0100_0000 + 32'(4096 * (f - 90)));
      gen_next[f][0] = 32'h0100_0000 + 32'(4096 * (f - 90)) + 64;
      gen_started[f][0] = 1;
    end
    wait_drained(20000, "fetch queue setup");
    wait_idle("fetch queue setup");
    egress_mode = 2;
    for (int f = 96; f < 100; f++) begin
      make_payload(128);
      for (int k = 0; k < 5; k++)
        plant(10 + 20 * k, PAT_Z);
      gen_send(f, 1, 0);
    end
    wait_ingress_empty(20000);
    wait_cycles(2000);
    for (int f = 90; f < 96; f++) begin
      make_payload(64);
      gen_send(f, 0, 0);
    end
    wait_ingress_empty(20000);
    wait_cycles(500);
    egress_mode = 0;
    wait_drained(40000, "fetch queue");
    wait_idle("fetch queue");

    // responses that accept on every byte in all lanes while egress is held, so that every lane's event queue fills
    // and the lanes stall on it
    for (int l = 0; l < LANES; l++) begin
      make_payload(32);
      plant(0, PAT_MQ);
      gen_send(100 + l, 0, 0);
    end
    wait_drained(20000, "dense accepts setup");
    wait_idle("dense accepts setup");
    egress_mode = 2;
    for (int l = 0; l < LANES; l++) begin
      make_payload(48);
      for (int i = 0; i < 48; i++)
        payload[i] = 8'hA5;
      gen_send(100 + l, 1, 0);
    end
    wait_ingress_empty(20000);
    wait_cycles(1000);
    egress_mode = 0;
    finish_run("egress_hold");
  endtask

  task automatic run_tables();
    logic [31:0] data;
    logic [31:0] init_word;
    logic [31:0] sig_value;
    int lanes [$];
    full_alphabet = 0;
    start_engine();
    gen_forget_all();
    set_run(0, MIN_FREE_RESET);

    // lane rows that traffic never reads
    table_write(0, 0, 1, 8'hEE, 64'h0000_0000_1357_9BDF);
    table_write(1, 0, 1, 8'hFF, 64'h0123_4567_89AB_CDEF);
    lanes = '{0, 5, 10, 15, 3};
    foreach (lanes[i]) begin
      table_write(0, lanes[i], 0, 8'hEE, {32'h0, 32'hC1A5_0000 + lanes[i]});
      table_write(1, lanes[i], 0, 8'hFF, {32'hDEAD_0000 + lanes[i], 32'hBEEF_0000 + lanes[i]});
    end
    for (int lane = 0; lane < LANES; lane++) begin
      table_check(0, lane, 8'hEE);
      table_check(1, lane, 8'hFF);
    end
    table_check(0, 7, 8'h41);
    table_check(0, 12, 8'hA5);
    table_check(1, 2, {6'd1, 2'd0});
    table_check(1, 13, {6'd38, 2'd0});
    table_check(1, 9, {6'd37, 2'd3});

    // a per-lane change of a row in use, then restored
    table_write(1, 6, 0, {6'd1, 2'd0}, 64'h0);
    table_check(1, 6, {6'd1, 2'd0});
    table_check(1, 5, {6'd1, 2'd0});
    table_write(1, 0, 1, {6'd1, 2'd0}, standard_transition_row(1, 0));
    table_check(1, 6, {6'd1, 2'd0});
    apb_write(REG_TBL_WDATA_LO, 32'h1111_2222);
    apb_write(REG_TBL_WDATA_HI, 32'h3333_4444);
    apb_expect(REG_TBL_WDATA_LO, 32'h1111_2222, '1);
    apb_expect(REG_TBL_WDATA_HI, 32'h3333_4444, '1);
    table_cache_valid = 0;

    // signature table and initial states read back
    for (int n = 0; n < 64; n++)
      apb_expect(REG_SIG + 16'(4 * n), standard_sig[n], SIG_MASK);
    apb_expect(REG_INIT_STATE, standard_init, 32'h3F3F);

    // every entry written with its own value after the initial states, unnamed bits set, then read back
    init_word = {18'h0, 6'(pick(42, 63)), 2'b00, 6'(pick(8, 31))};
    write_init(init_word | (rnd() & ~32'h3F3F));
    for (int n = 0; n < 64; n++) begin
      sig_value = (rnd() & ~SIG_MASK) | (rnd() & 32'h001F_0007) | (32'(n) << SIG_ID);
      if (sig_value[13:8] == init_word[13:8])
        sig_value[13] = !sig_value[13];
      write_sig(n, sig_value);
    end
    for (int n = 0; n < 64; n++)
      apb_expect(REG_SIG + 16'(4 * n), sig_table[n] & SIG_MASK, '1);
    apb_expect(REG_INIT_STATE, init_word, '1);
    for (int n = 0; n < 64; n++)
      write_sig(n, standard_sig[n]);
    write_init(standard_init);
    apb_expect(REG_INIT_STATE, standard_init, '1);

    // refused while running, and while the lanes are busy
    set_run(1, MIN_FREE_RESET);
    apb_write_refused(REG_TBL_CMD, {16'h0, 16'h10EE}, 4'hF, "table write while running");
    apb_write_refused(REG_TBL_CMD, {16'h0, 16'h40EE}, 4'hF, "table read while running");
    make_payload(2048);
    plant(5, PAT_A);
    gen_send(80, 0, 0);
    wait_ingress_empty(20000);
    set_run(0, MIN_FREE_RESET);
    apb_expect(REG_STATUS, 32'h0, 32'h1);
    apb_write_refused(REG_TBL_CMD, {16'h0, 16'h10EE}, 4'hF, "table write while not idle");
    apb_write_refused(REG_COMMAND, 32'h1, 4'hF, "clear_all while not idle");
    wait_idle("tables scan");
    table_check(0, 4, 8'hEE);

    // clear_all zeroes the rows: the match bit of flow 80 is gone
    apb_write(REG_COMMAND, 32'h1);
    clear_all_rows();
    gen_forget_all();
    apb_read(REG_STATUS, data);
    $display("tables: STATUS after clear_all %h", data);
    wait_status(32'h2, 32'h0, 40, "clear_all");
    set_run(1, MIN_FREE_RESET);
    make_payload(64);
    plant(10, PAT_X);
    gen_send(80, 1, 0);
    make_payload(64);
    plant(10, PAT_A);
    gen_send(81, 0, 0);
    make_payload(64);
    plant(10, PAT_X);
    gen_send(81, 1, 0);
    wait_drained(20000, "clear_all");
    wait_idle("clear_all");
    check_counters();

    // counter clear
    apb_write(REG_COMMAND, 32'h2);
    clear_counters();
    check_counters();

    // traffic over every lane after the table work
    random_traffic(48, 16, 0);
    finish_run("tables");
  endtask

  // watchdog
  longint watchdog_cycles;
  longint last_activity;

  always @(posedge clk)
    if ((ing_tvalid && ing_tready) || (egr_tvalid && egr_tready) || (apb_psel && apb_penable && apb_pready))
      last_activity <= cycle;

  initial begin
    wait_cycles(10);
    forever begin
      wait_cycles(1000);
      if (cycle > watchdog_cycles)
        fatal($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      if (cycle - last_activity > 60000)
        fatal($sformatf("watchdog: run %s made no progress at a port for %0d cycles", test_name, cycle - last_activity));
    end
  end

  // each run is its own process, so that its coroutine stays small
  bit run_go = 0;
  bit run_over = 0;

  function automatic bit known_test(string name);
    return name inside {"workload", "latency", "ordering", "burst", "errors", "core_reset", "apb_reset", "reset_min", "egress_hold", "tables", "random"};
  endfunction

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      run_over = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "latency") begin
      run_latency();
      run_over = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "ordering") begin
      run_ordering();
      run_over = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "burst") begin
      run_burst();
      run_over = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "errors") begin
      run_errors();
      run_over = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_over = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "apb_reset") begin
      run_apb_reset();
      run_over = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_min") begin
      run_reset_min();
      run_over = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "egress_hold") begin
      run_egress_hold();
      run_over = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "tables") begin
      run_tables();
      run_over = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "random") begin
      run_random();
      run_over = 1;
    end
  end

  initial begin
    finished = 0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    ing_tvalid = 1'b0;
    ing_tdata = '0;
    ing_tkeep = '0;
    ing_tlast = 1'b0;
    ing_tuser = '0;
    egr_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    last_activity = 0;
    apb_reset_edges = 0;
    reset_edge = 0;
    reset_assert_edge = 0;
    in_reset = 0;
    reset_low_edges = 0;
    resets_seen = 0;
    beat_active = 0;
    next_loaded = 0;
    gap_left = 0;
    ing_pause = 0;
    start_count = 0;
    last_start_cycle = 0;
    measure_from = -1;
    measure_to = -1;
    measuring = 0;
    measure_start = 0;
    measure_end = 1;
    measure_bytes = 0;
    ingress_beats = 0;
    last_ingress_cycle = 0;
    egress_mode = 0;
    egress_low_percent = 0;
    egr_prev_stall = 0;
    egr_prev_data = '0;
    egr_prev_valid = 0;
    egr_prev_handshake = 0;
    egr_first_cycle = 0;
    last_egress_cycle = 0;
    egress_count = 0;
    record_verdicts = 0;
    table_cache_valid = 0;
    cache_low = '0;
    cache_high = '0;
    opt_keep_junk = 0;
    opt_user_junk = 0;
    opt_empty_last_percent = 20;
    opt_gap_percent = 0;
    full_alphabet = 0;
    apb_last_waits = 0;
    pclk_edges = 0;
    core_fall_edge = 0;
    core_rise_edge = -100;
    apb_rise_edge = -100;
    foreach (wait_count[g])
      wait_count[g] = 0;
    wait_abandoned = 0;
    power_on();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    gen_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    egr_state = 64'hD1B5_4A32_D192_ED03 ^ 64'(seed);
    watchdog_cycles = 3_000_000;
    if (!$value$plusargs("apb_wait_min=%d", wait_min_allowed))
      wait_min_allowed = 3;
    if (!$value$plusargs("apb_wait_max=%d", wait_max_allowed))
      wait_max_allowed = 8;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;
    bound_waits = clk_period_ns > 0.99 && clk_period_ns < 1.01;
    if (!bound_waits)
      $display("APB wait states not checked: their bounds hold for clk at 1.0 ns only");
    else if (wait_min_allowed != 3 || wait_max_allowed != 8)
      $display("APB wait states held to %0d to %0d instead of 3 to 8", wait_min_allowed, wait_max_allowed);
    $display("run %s seed %0d, clk %0.3f ns, apb_pclk %0.3f ns from %0.3f ns", test_name, seed, period_ns, 2.0 * pclk_half_ns, pclk_offset_ns);
    if (!known_test(test_name)) begin
      fail($sformatf("unknown test %s", test_name));
      run_over = 1;
    end
    run_go = 1;
    wait (run_over);
    $display("run %s: %0d cycles, %0d ingress beats, %0d verdicts", test_name, cycle, ingress_beats, egress_count);
    $display("APB wait states (accesses, fewest to most): away from resets %s; near a core reset %s; after an APB reset %s; %0d abandoned in an APB reset",
             wait_summary(0), wait_summary(1), wait_summary(2), wait_abandoned);
    finished = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
