module pse_condition
  import pse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [COND_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [COND_SCAN_CHAINS-1:0] scan_out,

  input  logic [TILES-1:0] evt_valid,
  input  logic [EVENT_BITS*TILES-1:0] evt_data,
  output logic [TILES-1:0] evt_credit,

  input  logic fch_valid,
  input  logic fch_op,
  input  logic [FLOW_BITS-1:0] fch_flow,
  input  logic fch_dir,
  input  logic [SEQ_BITS-1:0] fch_seq,
  input  logic [SLOT_BITS-1:0] fch_slot,
  output logic fch_credit,

  output logic rep_valid,
  output logic [SLOT_BITS-1:0] rep_slot,
  output logic [STATE_BITS-1:0] rep_state,
  output logic rep_wait,
  output logic rep_done_valid,
  output logic [SLOT_BITS-1:0] rep_done_slot,
  output logic rep_done_clear,

  output logic vrd_valid,
  output logic [VERDICT_BITS-1:0] vrd_data,
  input  logic vrd_ready,

  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [6:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic cfg_clear_all,
  output logic cfg_clearing,
  output logic cfg_idle,
  output logic [2:0] cfg_count
);

  localparam int ROW_BITS = ROW_CLEAR_ON_SAVE + 1;
  localparam int FETCH_BITS = 1 + FLOW_BITS + 1 + SEQ_BITS + SLOT_BITS;
  localparam int BANKS = 4;
  localparam int ROWS = 256;

  logic rst_q;

  // input queues
  logic fetch_valid;
  logic [FETCH_BITS-1:0] fetch_data;
  logic fetch_take;
  logic fetch_empty;
  logic [TILES-1:0] event_valid;
  logic [EVENT_BITS*TILES-1:0] event_data;
  logic [TILES-1:0] event_take;
  logic [TILES-1:0] event_empty;

  // signature table
  logic [STATE_BITS-1:0] lookup_state;
  logic lookup_enable;
  logic lookup_response;
  logic lookup_needs;
  logic [5:0] lookup_id;
  logic [4:0] lookup_required;
  logic [STATE_BITS-1:0] init_request;
  logic [STATE_BITS-1:0] init_response;

  // pending buffer
  logic [FLOW_BITS-1:0] pending_lookup_flow;
  logic [PENDING_ENTRIES-1:0] pending_match;
  logic pending_release;
  logic [5:0] pending_index;
  logic [FLOW_BITS-1:0] pending_flow;
  logic pending_full;
  logic [5:0] pending_free;
  logic pending_tag_write;
  logic pending_insert;
  logic pending_any;
  logic file_write_enable;
  logic [5:0] file_write_addr;
  logic [63:0] file_write_data;
  logic file_read_enable;
  logic [5:0] file_read_addr;
  logic [63:0] file_read_data;

  // banks
  logic bank_read;
  logic [1:0] bank_read_bank;
  logic [7:0] bank_read_row;
  logic bank_write;
  logic [1:0] bank_write_bank;
  logic [7:0] bank_write_row;
  logic [ROW_BITS-1:0] bank_write_data;
  logic [ROW_BITS*BANKS-1:0] bank_rdata;
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [7:0] bank_addr [BANKS];
  logic [127:0] bank_wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] bank_word [BANKS];
  // verilator lint_on UNUSEDSIGNAL

  // clear and verdict output
  logic clear_request_q;
  logic clearing_q;
  logic [7:0] clear_row_q;
  logic pipeline_busy;
  logic verdict_push;
  logic [VERDICT_BITS-1:0] verdict_data;
  logic output_full;
  logic output_empty;
  logic idle_q;

  // The reset is registered at the boundary and spread over a whole cycle, because it reaches about 1,100 flops.
  // The unit therefore leaves reset one cycle after its port, while the clear keeps every queue unserved.
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // fetch queue
  pse_condition_queue #(
    .WIDTH(FETCH_BITS),
    .DEPTH(FETCH_QUEUE_DEPTH)
  ) u_fetch_queue (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .in_valid(fch_valid),
    .in_data({fch_slot, fch_seq, fch_dir, fch_flow, fch_op}),
    .head_valid(fetch_valid),
    .head_data(fetch_data),
    .take(fetch_take),
    .credit(fch_credit),
    .empty(fetch_empty)
  );

  // event queues, one per tile
  for (genvar t = 0; t < TILES; t++) begin : g_event
    pse_condition_queue #(
      .WIDTH(EVENT_BITS),
      .DEPTH(EVENT_QUEUE_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_q),
      .scan_en(scan_en),
      .in_valid(evt_valid[t]),
      .in_data(evt_data[EVENT_BITS*t +: EVENT_BITS]),
      .head_valid(event_valid[t]),
      .head_data(event_data[EVENT_BITS*t +: EVENT_BITS]),
      .take(event_take[t]),
      .credit(evt_credit[t]),
      .empty(event_empty[t])
    );
  end

  // signature table, initial states and the configuration port
  pse_condition_config u_config (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .lookup_state(lookup_state),
    .lookup_enable(lookup_enable),
    .lookup_response(lookup_response),
    .lookup_needs(lookup_needs),
    .lookup_id(lookup_id),
    .lookup_required(lookup_required),
    .init_request(init_request),
    .init_response(init_response)
  );

  // read-modify-write pipeline
  pse_condition_pipeline #(
    .ROW_BITS(ROW_BITS),
    .FETCH_BITS(FETCH_BITS)
  ) u_pipeline (
    .clk(clk),
    .rst_n(rst_q),
    .clearing(clearing_q),
    .fetch_valid(fetch_valid),
    .fetch_data(fetch_data),
    .fetch_take(fetch_take),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_take(event_take),
    .lookup_state(lookup_state),
    .lookup_enable(lookup_enable),
    .lookup_response(lookup_response),
    .lookup_needs(lookup_needs),
    .lookup_id(lookup_id),
    .lookup_required(lookup_required),
    .init_request(init_request),
    .init_response(init_response),
    .pending_lookup_flow(pending_lookup_flow),
    .pending_match(pending_match),
    .pending_release(pending_release),
    .pending_index(pending_index),
    .pending_flow(pending_flow),
    .pending_full(pending_full),
    .pending_free(pending_free),
    .pending_tag_write(pending_tag_write),
    .pending_insert(pending_insert),
    .file_write_enable(file_write_enable),
    .file_write_addr(file_write_addr),
    .file_write_data(file_write_data),
    .file_read_enable(file_read_enable),
    .file_read_addr(file_read_addr),
    .file_read_data(file_read_data),
    .bank_read(bank_read),
    .bank_read_bank(bank_read_bank),
    .bank_read_row(bank_read_row),
    .bank_write(bank_write),
    .bank_write_bank(bank_write_bank),
    .bank_write_row(bank_write_row),
    .bank_write_data(bank_write_data),
    .bank_rdata(bank_rdata),
    .rep_valid(rep_valid),
    .rep_slot(rep_slot),
    .rep_state(rep_state),
    .rep_wait(rep_wait),
    .rep_done_valid(rep_done_valid),
    .rep_done_slot(rep_done_slot),
    .rep_done_clear(rep_done_clear),
    .count(cfg_count),
    .verdict_push(verdict_push),
    .verdict_data(verdict_data),
    .output_full(output_full),
    .busy(pipeline_busy)
  );

  // pending buffer: valid bits and flow tags in flops, payload in the register file
  pse_condition_pending u_pending_tags (
    .clk(clk),
    .rst_n(rst_q),
    .clear(clearing_q),
    .lookup_flow(pending_lookup_flow),
    .lookup_match(pending_match),
    .release_entry(pending_release),
    .release_index(pending_index),
    .full(pending_full),
    .free_index(pending_free),
    .tag_write(pending_tag_write),
    .tag_flow(pending_flow),
    .insert(pending_insert),
    .any_valid(pending_any)
  );

  pse_regfile_pending u_pending (
    .clk(clk),
    .write_enable(file_write_enable),
    .write_addr(file_write_addr),
    .write_data(file_write_data),
    .read_enable(file_read_enable),
    .read_addr(file_read_addr),
    .read_data(file_read_data)
  );

  // clear of every row, after reset and on command
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      clear_request_q <= 1'b0;
    end else begin
      clear_request_q <= cfg_clear_all;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q || clear_request_q) begin
      clearing_q <= 1'b1;
      clear_row_q <= '0;
    end else if (clearing_q) begin
      clear_row_q <= clear_row_q + 1'b1;
      if (clear_row_q == 8'(ROWS - 1)) begin
        clearing_q <= 1'b0;
      end
    end
  end

  // bank ports: the clear writes all four banks, write-back one, and a read uses a bank that write-back leaves free
  assign bank_wdata = clearing_q ? '0 : {{(128 - ROW_BITS){1'b0}}, bank_write_data};

  for (genvar b = 0; b < BANKS; b++) begin : g_port
    logic write_here;
    logic read_here;

    assign write_here = bank_write && bank_write_bank == 2'(b);
    assign read_here = bank_read && bank_read_bank == 2'(b);
    assign bank_ce[b] = clearing_q || write_here || read_here;
    assign bank_we[b] = clearing_q || write_here;
    assign bank_addr[b] = clearing_q ? clear_row_q : (write_here ? bank_write_row : bank_read_row);
    assign bank_rdata[ROW_BITS*b +: ROW_BITS] = bank_word[b][ROW_BITS-1:0];
  end

  pse_ram_flow u_bank0 (
    .clk(clk),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata),
    .rdata(bank_word[0])
  );

  pse_ram_flow u_bank1 (
    .clk(clk),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata),
    .rdata(bank_word[1])
  );

  pse_ram_flow u_bank2 (
    .clk(clk),
    .ce(bank_ce[2]),
    .we(bank_we[2]),
    .addr(bank_addr[2]),
    .wdata(bank_wdata),
    .rdata(bank_word[2])
  );

  pse_ram_flow u_bank3 (
    .clk(clk),
    .ce(bank_ce[3]),
    .we(bank_we[3]),
    .addr(bank_addr[3]),
    .wdata(bank_wdata),
    .rdata(bank_word[3])
  );

  // verdict output
  pse_condition_output u_output (
    .clk(clk),
    .rst_n(rst_q),
    .push(verdict_push),
    .push_data(verdict_data),
    .full(output_full),
    .empty(output_empty),
    .vrd_valid(vrd_valid),
    .vrd_data(vrd_data),
    .vrd_ready(vrd_ready)
  );

  // idle falls with the clear command, so it is never high in a clearing cycle
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= !clearing_q && !clear_request_q && fetch_empty && event_empty == '1 && !pipeline_busy && !pending_any
                && output_empty;
    end
  end

  assign cfg_clearing = clearing_q;
  assign cfg_idle = idle_q;

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
