module pse_lane
  import pse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [LANE_BITS-1:0] lane_index,
  input  logic [TIME_BITS-1:0] time_count,

  // data beat for this lane
  input  logic beat_valid,
  input  logic beat_sop,
  input  logic beat_eop,
  input  logic [4:0] beat_bytes,
  input  logic [22:0] beat_header,
  input  logic [127:0] beat_data,

  // start field for this lane
  input  logic start_valid,
  input  logic start_ctx,
  input  logic [STATE_BITS-1:0] start_state,
  input  logic start_wait,

  // table access
  input  logic table_valid,
  input  logic table_write,
  input  logic table_target,
  input  logic [7:0] table_addr,
  input  logic [63:0] table_wdata,
  output logic [31:0] class_rdata,
  output logic [63:0] transition_rdata,

  // event head
  output logic event_valid,
  output logic [EVENT_BITS-1:0] event_data,
  input  logic event_take,

  output logic seg_credit,
  output logic idle
);

  localparam int QUEUE_DEPTH = 3;
  localparam int FIFO_DEPTH = 3;

  logic lane_clk;
  logic clock_enable;
  logic busy;

  // context registers
  logic [SEQ_BITS-1:0] ctx_seq [2];
  logic [FLOW_BITS-1:0] ctx_flow [2];
  logic [1:0] ctx_dir;
  logic [1:0] ctx_header_done;
  logic [11:0] ctx_received [2];
  logic [6:0] ctx_words [2];
  logic [1:0] ctx_complete;
  logic [1:0] ctx_half_last;
  logic [STATE_BITS-1:0] ctx_start_state [2];
  logic [1:0] ctx_start_wait;
  logic [1:0] ctx_start_valid;
  logic [1:0] ctx_walk_open;
  logic [1:0] ctx_ring_open;

  // write side
  logic write_ctx;
  logic write_half;
  logic header_next;
  logic [WORD_BITS-1:0] write_word;
  logic [127:0] low_half;
  logic beat_half;
  logic word_write;

  // read side
  logic read_ctx;
  logic [6:0] read_count;
  logic [WORD_BITS-1:0] read_word;
  logic read_pending;
  logic read_pending_swap;
  logic read_wanted;
  logic read_now;
  logic read_swap;
  logic skip_now;
  logic read_advance;
  logic read_filled;
  logic [255:0] word_buffer [2];
  logic [1:0] word_valid;
  logic [1:0] word_swap;
  logic fill_select;
  logic walk_select;
  logic [255:0] current_word;
  logic current_valid;
  logic current_swap;
  logic current_consume;

  // payload port
  logic payload_ce;
  logic [WORD_BITS-1:0] payload_addr;
  logic [255:0] payload_wdata;
  logic [255:0] payload_rdata;

  // walker
  logic walk_ctx;
  logic [11:0] walk_index;
  logic [11:0] walk_received;
  logic walk_complete;
  logic walk_open;
  logic class_room;
  logic bypass_take;
  logic byte_take;
  logic byte_last;
  logic end_take;
  logic walk_finish;
  logic [4:0] byte_offset;
  logic [7:0] current_byte;

  // class lookup
  logic class_ce;
  logic class_table;
  logic [7:0] class_addr;
  logic class_pending;
  logic class_first;
  logic class_last;
  logic class_finish;
  logic class_ctx;

  typedef struct packed {
    logic [CLASS_BITS-1:0] request_class;
    logic [CLASS_BITS-1:0] response_class;
    logic first;
    logic last;
    logic finish;
    logic ctx;
  } token_t;

  token_t fifo [FIFO_DEPTH];
  token_t fifo_in;
  logic [1:0] fifo_count;
  logic [1:0] fifo_fill;

  // transition step
  token_t head;
  logic head_valid;
  logic [CLASS_BITS-1:0] head_class;
  logic start_here;
  logic start_ready;
  logic event_room;
  logic issue;
  logic issue_read;
  logic run_select;
  logic transition_table;
  logic transition_ce;
  logic [7:0] transition_addr;
  logic [STATE_BITS-1:0] head_start;
  logic [STATE_BITS-1:0] head_state;
  logic [STATE_BITS-1:0] base_state;
  logic [STATE_BITS-1:0] entry_state;
  logic entry_accept;

  logic stage1_valid;
  logic stage1_read;
  logic stage1_first;
  logic stage1_save;
  logic stage1_finish;
  logic stage1_ctx;
  logic [STATE_BITS-1:0] stage1_base;
  logic [2:0] step_class;

  logic [STATE_BITS-1:0] step_state;
  logic stage2_valid;
  logic stage2_accept;
  logic stage2_save;
  logic stage2_ctx;
  logic stage2_bump;
  logic [SEQ_BITS-1:0] event_seq;
  logic [SEQ_BITS-1:0] event_seq_next;
  logic [SEQ_BITS-1:0] save_seq;
  logic [1:0] stage2_writes;
  logic [1:0] stage1_writes;
  logic [1:0] head_writes;

  // event queue head
  logic queue_ctx;
  logic [STATE_BITS-1:0] queue_state;
  logic [SEQ_BITS-1:0] queue_seq;
  logic [TIME_BITS-1:0] queue_time;
  logic queue_save;
  logic [1:0] queue_count;

  // lane clock
  assign clock_enable = !rst_n || beat_valid || start_valid || table_valid || busy;

  pse_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // beat to word assembly
  assign beat_half = beat_sop ? 1'b0 : write_half;
  assign word_write = beat_valid && (beat_half || beat_eop);

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      write_ctx <= 1'b0;
      write_half <= 1'b0;
      header_next <= 1'b0;
      write_word <= '0;
    end else if (beat_valid) begin
      write_half <= !beat_half && !beat_eop;
      header_next <= beat_sop;
      if (beat_eop) begin
        write_ctx <= !write_ctx;
      end
      if (word_write) begin
        write_word <= write_word + 1'b1;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (beat_valid && !beat_half) begin
      low_half <= beat_data;
    end
  end

  // segment header and byte counts
  for (genvar c = 0; c < 2; c++) begin : g_context
    logic beat_here;

    assign beat_here = beat_valid && (write_ctx == c[0]);

    always_ff @(posedge lane_clk) begin
      if (beat_here && beat_sop) begin
        ctx_seq[c][22:0] <= beat_header;
      end
      if (beat_here && header_next) begin
        ctx_seq[c][31:23] <= beat_header[19:11];
        ctx_dir[c] <= beat_header[10];
        ctx_flow[c] <= beat_header[9:0];
      end
      if (beat_here) begin
        ctx_received[c] <= (beat_sop ? 12'd0 : ctx_received[c]) + {7'd0, beat_bytes};
        ctx_words[c] <= (beat_sop ? 7'd0 : ctx_words[c]) + {6'd0, word_write};
      end
      if (beat_here && beat_eop) begin
        ctx_half_last[c] <= !beat_half;
      end
      if (start_valid && start_ctx == c[0]) begin
        ctx_start_state[c] <= start_state;
        ctx_start_wait[c] <= start_wait;
      end
    end

    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        ctx_header_done[c] <= 1'b0;
        ctx_complete[c] <= 1'b0;
        ctx_start_valid[c] <= 1'b0;
        ctx_walk_open[c] <= 1'b0;
        ctx_ring_open[c] <= 1'b0;
      end else begin
        if (beat_here && beat_sop) begin
          ctx_header_done[c] <= 1'b0;
        end else if (beat_here && header_next) begin
          ctx_header_done[c] <= 1'b1;
        end
        if (beat_here) begin
          ctx_complete[c] <= beat_eop;
        end
        if (start_valid && start_ctx == c[0]) begin
          ctx_start_valid[c] <= 1'b1;
        end else if (stage2_valid && stage2_save && stage2_ctx == c[0]) begin
          ctx_start_valid[c] <= 1'b0;
        end
        if (beat_here && beat_sop) begin
          ctx_walk_open[c] <= 1'b1;
        end else if (walk_finish && walk_ctx == c[0]) begin
          ctx_walk_open[c] <= 1'b0;
        end
        if (beat_here && beat_sop) begin
          ctx_ring_open[c] <= 1'b1;
        end else if (read_advance && read_ctx == c[0]) begin
          ctx_ring_open[c] <= 1'b0;
        end
      end
    end
  end

  // ring reader
  // words that hold no byte (trailing empty beats) are freed without a read. A last word
  // written from a single beat holds its bytes in the high half, so the byte select flips
  // offset bit 4.
  assign read_filled = {read_count, 5'd0} < ctx_received[read_ctx];
  assign read_wanted = ctx_ring_open[read_ctx] && (read_count < ctx_words[read_ctx]) && read_filled;
  assign read_now = read_wanted && !word_valid[fill_select] && !read_pending && !word_write;
  assign skip_now = ctx_ring_open[read_ctx] && ctx_complete[read_ctx] && (read_count < ctx_words[read_ctx]) && !read_filled;
  assign read_advance = ctx_ring_open[read_ctx] && ctx_complete[read_ctx] && (read_count == ctx_words[read_ctx]);
  assign read_swap = ctx_complete[read_ctx] && ctx_half_last[read_ctx] && (read_count + 7'd1 == ctx_words[read_ctx]);

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      read_ctx <= 1'b0;
      read_count <= '0;
      read_word <= '0;
      read_pending <= 1'b0;
      seg_credit <= 1'b0;
    end else begin
      read_pending <= read_now;
      seg_credit <= read_now || skip_now;
      if (read_now || skip_now) begin
        read_word <= read_word + 1'b1;
        read_count <= read_count + 7'd1;
      end else if (read_advance) begin
        read_ctx <= !read_ctx;
        read_count <= '0;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (read_now) begin
      read_pending_swap <= read_swap;
    end
  end

  // payload buffer, writes take the port first
  assign payload_ce = word_write || read_now;
  assign payload_addr = word_write ? write_word : read_word;
  assign payload_wdata = {beat_data, low_half};

  pse_ram_payload u_payload (
    .clk(lane_clk),
    .ce(payload_ce),
    .we(word_write),
    .addr(payload_addr),
    .wdata(payload_wdata),
    .rdata(payload_rdata)
  );

  // two word buffers used in turn, so a consumed word never moves and no late enable
  // reaches 256 flops
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      word_valid <= 2'b00;
      fill_select <= 1'b0;
      walk_select <= 1'b0;
    end else begin
      if (read_pending) begin
        fill_select <= !fill_select;
      end
      if (current_consume) begin
        walk_select <= !walk_select;
      end
      for (int b = 0; b < 2; b++) begin
        if (read_pending && fill_select == b[0]) begin
          word_valid[b] <= 1'b1;
        end else if (current_consume && walk_select == b[0]) begin
          word_valid[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (read_pending && fill_select == b[0]) begin
        word_buffer[b] <= payload_rdata;
        word_swap[b] <= read_pending_swap;
      end
    end
  end

  assign current_word = word_buffer[walk_select];
  assign current_valid = word_valid[walk_select];
  assign current_swap = word_swap[walk_select];

  // byte walker
  // byte 0 of a segment is taken from the start beat when the walker already waits for it,
  // so the first class is ready before the word comes back from the payload buffer.
  assign walk_received = ctx_received[walk_ctx];
  assign walk_complete = ctx_complete[walk_ctx];
  assign walk_open = ctx_walk_open[walk_ctx];
  assign class_room = ({1'b0, fifo_count} + {2'd0, class_pending}) <= 3'(FIFO_DEPTH - 1);
  assign byte_offset = {walk_index[4] ^ current_swap, walk_index[3:0]};
  assign current_byte = current_word[8*byte_offset +: 8];

  assign bypass_take = class_room && !walk_open && beat_valid && beat_sop && (write_ctx == walk_ctx) && (beat_bytes != 5'd0);
  assign byte_take = class_room && walk_open && current_valid && (walk_index < walk_received);
  assign byte_last = walk_complete && (walk_index + 12'd1 == walk_received);
  assign end_take = class_room && walk_open && walk_complete && (walk_index == walk_received) && ((walk_index[4:0] == 5'd0) || current_valid);
  assign walk_finish = (byte_take && byte_last) || end_take;
  assign current_consume = (byte_take && (byte_last || walk_index[4:0] == 5'd31)) || (end_take && walk_index[4:0] != 5'd0);

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      walk_ctx <= 1'b0;
      walk_index <= '0;
      class_pending <= 1'b0;
    end else begin
      class_pending <= bypass_take || byte_take || end_take;
      if (walk_finish) begin
        walk_ctx <= !walk_ctx;
        walk_index <= '0;
      end else if (bypass_take || byte_take) begin
        walk_index <= walk_index + 12'd1;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    class_first <= (walk_index == 12'd0);
    class_last <= byte_take && byte_last;
    class_finish <= end_take;
    class_ctx <= walk_ctx;
  end

  // class map
  assign class_table = table_valid && !table_target;
  assign class_ce = class_table || bypass_take || byte_take;
  assign class_addr = class_table ? table_addr : (walk_open ? current_byte : beat_data[7:0]);

  pse_ram_class u_class (
    .clk(lane_clk),
    .ce(class_ce),
    .we(class_table && table_write),
    .addr(class_addr),
    .wdata(table_wdata[31:0]),
    .rdata(class_rdata)
  );

  // class queue, head at entry 0
  assign fifo_in.request_class = class_rdata[CLASS_BITS-1:0];
  assign fifo_in.response_class = class_rdata[8+CLASS_BITS-1:8];
  assign fifo_in.first = class_first;
  assign fifo_in.last = class_last;
  assign fifo_in.finish = class_finish;
  assign fifo_in.ctx = class_ctx;
  assign fifo_fill = fifo_count - {1'b0, issue};

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_fill + {1'b0, class_pending};
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (class_pending && fifo_fill == i[1:0]) begin
        fifo[i] <= fifo_in;
      end else if (issue && i < FIFO_DEPTH - 1) begin
        fifo[i] <= fifo[i+1];
      end
    end
  end

  // transition issue
  // the next-state loop is the table read data, the entry select and run_select. Start,
  // stall and table addresses are settled in base_state, off the loop. The accept flag is
  // known only after the read, so room is reserved for every event a token in flight may
  // still write.
  assign head = fifo[0];
  assign head_valid = (fifo_count != 2'd0);
  assign head_class = ctx_dir[head.ctx] ? head.response_class : head.request_class;
  assign start_here = start_valid && (start_ctx == head.ctx);
  assign start_ready = ctx_header_done[head.ctx] && (ctx_start_valid[head.ctx] || start_here);
  assign stage2_writes = {1'b0, stage2_accept} + {1'b0, stage2_save};
  assign stage1_writes = {1'b0, stage1_read} + {1'b0, stage1_valid && stage1_save};
  assign head_writes = {1'b0, !head.finish} + {1'b0, head.last || head.finish};
  assign event_room = ({2'd0, queue_count} + {2'd0, stage2_writes} + {2'd0, stage1_writes} + {2'd0, head_writes}) <= 4'(QUEUE_DEPTH);
  assign issue = head_valid && (!head.first || start_ready) && event_room;
  assign issue_read = issue && !head.finish;
  assign run_select = stage1_read && !head.first;

  assign head_start = ctx_start_valid[head.ctx] ? ctx_start_state[head.ctx] : start_state;
  assign head_state = head.first ? head_start : step_state;
  assign base_state = transition_table ? table_addr[7:2] : head_state;

  assign entry_state = transition_rdata[8*step_class +: STATE_BITS];
  assign entry_accept = transition_rdata[8*step_class + 6];

  assign transition_table = table_valid && table_target;
  assign transition_ce = transition_table || issue_read;
  assign transition_addr[7:2] = run_select ? entry_state : base_state;
  assign transition_addr[1:0] = transition_table ? table_addr[1:0] : head_class[4:3];

  pse_ram_transition u_transition (
    .clk(lane_clk),
    .ce(transition_ce),
    .we(transition_table && table_write),
    .addr(transition_addr),
    .wdata(table_wdata),
    .rdata(transition_rdata)
  );

  // read stage
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_read <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage1_read <= issue_read;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (issue) begin
      stage1_first <= head.first;
      stage1_save <= head.last || head.finish;
      stage1_finish <= head.finish;
      stage1_ctx <= head.ctx;
      stage1_base <= base_state;
      step_class <= head_class[2:0];
    end
  end

  // lane state register
  always_ff @(posedge lane_clk) begin
    if (stage1_read) begin
      step_state <= entry_state;
    end else if (stage1_valid && stage1_finish && stage1_first) begin
      step_state <= stage1_base;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_accept <= 1'b0;
      stage2_save <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_accept <= stage1_read && entry_accept;
      stage2_save <= stage1_valid && stage1_save;
    end
  end

  // sequence number of the byte in the state register stage
  assign event_seq_next = event_seq + 1'b1;

  always_ff @(posedge lane_clk) begin
    if (stage1_valid) begin
      stage2_ctx <= stage1_ctx;
      stage2_bump <= !(stage1_first && stage1_finish);
      if (stage1_first) begin
        event_seq <= ctx_seq[stage1_ctx];
      end else if (stage1_read) begin
        event_seq <= event_seq_next;
      end
    end
  end

  // events
  assign save_seq = stage2_bump ? event_seq_next : event_seq;

  pse_lane_events #(
    .DEPTH(QUEUE_DEPTH)
  ) u_events (
    .clk(lane_clk),
    .rst_n(rst_n),
    .write_accept(stage2_accept),
    .write_save(stage2_save),
    .write_ctx(stage2_ctx),
    .write_state(step_state),
    .accept_seq(event_seq),
    .save_seq(save_seq),
    .write_time(time_count),
    .take(event_take),
    .head_valid(event_valid),
    .head_ctx(queue_ctx),
    .head_save(queue_save),
    .head_state(queue_state),
    .head_seq(queue_seq),
    .head_time(queue_time),
    .count(queue_count)
  );

  assign event_data[EVT_CTX] = queue_ctx;
  assign event_data[EVT_LANE +: LANE_BITS] = lane_index;
  assign event_data[EVT_KIND] = queue_save;
  assign event_data[EVT_WAIT] = !queue_save && ctx_start_wait[queue_ctx];
  assign event_data[EVT_DIR] = ctx_dir[queue_ctx];
  assign event_data[EVT_STATE +: STATE_BITS] = queue_state;
  assign event_data[EVT_FLOW +: FLOW_BITS] = ctx_flow[queue_ctx];
  assign event_data[EVT_TIME +: TIME_BITS] = queue_time;
  assign event_data[EVT_SEQ +: SEQ_BITS] = queue_seq;

  // activity
  assign busy = (ctx_walk_open != 2'd0) || (ctx_ring_open != 2'd0) || (ctx_start_valid != 2'd0) || (fifo_count != 2'd0) || class_pending || stage1_valid || stage2_valid || (queue_count != 2'd0) || (word_valid != 2'b00) || read_pending || seg_credit;
  assign idle = !busy;

endmodule
