module pse_regs
  import pse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic xreq,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] xaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic xwrite,
  input  logic [31:0] xwdata,
  input  logic [3:0] xstrb,
  output logic xack,
  output logic [31:0] xrdata,
  output logic xerr,
  output logic ctrl_run,
  output logic [5:0] ctrl_min_free,
  input  logic idle_in,
  input  logic clearing,
  input  logic count_segment,
  input  logic count_discarded,
  input  logic count_framing,
  input  logic count_oversize,
  input  logic count_verdict,
  input  logic [2:0] cond_count,
  output logic clear_valid,
  output logic [9:0] clear_flow,
  input  logic clear_ready,
  output logic cfg_valid,
  output logic cfg_write,
  output logic [6:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata,
  output logic cfg_clear_all,
  output logic [TBL_BUS_BITS-1:0] tbl_bus,
  input  logic [TILES-1:0] tbl_rvalid,
  input  logic [32*TILES-1:0] tbl_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5053_4531;
  localparam int COUNTERS = 8;
  localparam logic [6:0] CFG_INIT_STATE = 7'd64;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    CFG_READ,
    CFG_DATA,
    TABLE,
    ACK
  } access_state_t;

  access_state_t state;
  logic request_seen;
  logic request_dropped;
  logic [15:2] request_address;
  logic request_write;
  logic [31:0] request_wdata;
  logic [3:0] request_strobe;
  logic [15:0] byte_address;

  logic hit_id;
  logic hit_ctrl;
  logic hit_status;
  logic hit_command;
  logic hit_flow_clear;
  logic hit_init_state;
  logic hit_counter;
  logic hit_sig;
  logic hit_tbl_cmd;
  logic hit_wdata_low;
  logic hit_wdata_high;
  logic hit_rdata;
  logic mapped;
  logic read_only;
  logic posted;
  logic config_blocked;
  logic strobe_error;
  logic command_error;
  logic table_error;
  logic posted_error;
  logic refused;
  logic decode;
  logic accept_write;
  logic cfg_read_start;
  logic table_start;
  logic finish;
  logic abandon;

  logic run;
  logic [5:0] min_free;
  logic idle;
  logic clearing_seen;
  logic pending_overflow;
  logic [31:0] table_wdata_low;
  logic [31:0] table_wdata_high;
  logic [31:0] table_rdata;
  logic [COUNTERS-1:0] count_pulse;
  logic [31:0] counter [COUNTERS];
  logic [2:0] counter_index;
  logic clear_counters;
  logic clear_overflow;

  logic hold_flow_clear;
  logic hold_config;
  logic hold_busy;
  logic [31:0] hold_data;
  logic cfg_read;
  logic [6:0] cfg_address;

  logic [3:0] table_lane_field;
  logic table_write_all;
  logic [TILES-1:0] lane_in_tile;
  logic [TILES-1:0] table_tiles;
  logic table_valid;
  logic [7:0] table_row;
  logic [3:0] table_lane;
  logic table_all;
  logic table_target;
  logic table_read;
  logic table_half;
  logic [TILES-1:0] table_pending;
  logic [TILES-1:0] table_answer;
  logic [TILES-1:0] table_left;
  logic table_done;
  logic [31:0] table_answer_data;

  logic [31:0] status_value;
  logic [31:0] read_value;

  // request capture
  pse_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(xreq),
    .q(request_seen)
  );

  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      request_address <= xaddr[15:2];
      request_write <= xwrite;
      request_wdata <= xwdata;
      request_strobe <= xstrb;
    end
  end

  // address decode
  assign byte_address = {request_address, 2'b00};
  assign hit_id = byte_address == 16'h0000;
  assign hit_ctrl = byte_address == 16'h0004;
  assign hit_status = byte_address == 16'h0008;
  assign hit_command = byte_address == 16'h000C;
  assign hit_flow_clear = byte_address == 16'h0010;
  assign hit_init_state = byte_address == 16'h0014;
  assign hit_counter = byte_address[15:5] == 11'h001;
  assign hit_sig = byte_address[15:8] == 8'h01;
  assign hit_tbl_cmd = byte_address == 16'h0200;
  assign hit_wdata_low = byte_address == 16'h0204;
  assign hit_wdata_high = byte_address == 16'h0208;
  assign hit_rdata = byte_address == 16'h020C;

  assign mapped = hit_id | hit_ctrl | hit_status | hit_command | hit_flow_clear | hit_init_state | hit_counter | hit_sig
                | hit_tbl_cmd | hit_wdata_low | hit_wdata_high | hit_rdata;
  assign read_only = hit_id | hit_counter | hit_rdata;
  assign posted = hit_flow_clear | hit_init_state | hit_sig;

  // table target
  // an all-lanes write goes to every tile, anything else to the tile of its lane. a lane beyond LANES has no tile
  // to answer, so the access is refused.
  assign table_lane_field = request_wdata[11:8];
  assign table_write_all = request_wdata[12] && !request_wdata[14];

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      lane_in_tile[t] = table_lane_field / 4'(LANES_PER_TILE) == 4'(t);
    end
  end

  assign table_tiles = table_write_all ? '1 : lane_in_tile;

  // refusals
  assign config_blocked = run || !idle;
  assign strobe_error = request_strobe != 4'b1111;
  assign command_error = hit_command && request_wdata[0] && config_blocked;
  assign table_error = hit_tbl_cmd && (config_blocked || table_tiles == '0);
  assign posted_error = posted && hold_busy;
  assign refused = !mapped || (request_write && (strobe_error || read_only || command_error || table_error || posted_error));

  assign decode = state == DECODE;
  assign accept_write = decode && request_write && !refused;
  assign cfg_read_start = decode && !request_write && (hit_sig || hit_init_state);
  assign table_start = accept_write && hit_tbl_cmd;

  // access sequence
  // a request that falls before its access ends is not acknowledged, because the apb side may already hold a new
  // one after an apb reset.
  assign abandon = request_dropped || !request_seen;
  assign finish = (decode && !cfg_read_start && !table_start) || state == CFG_DATA || (state == TABLE && table_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      xack <= 1'b0;
      request_dropped <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (cfg_read_start) begin
            state <= CFG_READ;
          end else if (table_start) begin
            state <= TABLE;
          end
        end
        CFG_READ: begin
          state <= CFG_DATA;
        end
        ACK: begin
          if (!request_seen) begin
            state <= IDLE;
            xack <= 1'b0;
          end
        end
        default: begin
        end
      endcase

      if (finish && abandon) begin
        state <= IDLE;
      end else if (finish) begin
        state <= ACK;
        xack <= 1'b1;
      end

      if (state == IDLE) begin
        request_dropped <= 1'b0;
      end else if (!request_seen) begin
        request_dropped <= 1'b1;
      end
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (decode) begin
      xrdata <= read_value;
      xerr <= refused;
    end else if (state == CFG_DATA) begin
      xrdata <= cfg_rdata;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      min_free <= 6'(MIN_FREE_RESET);
    end else if (accept_write && hit_ctrl) begin
      run <= request_wdata[0];
      min_free <= request_wdata[13:8];
    end
  end

  assign ctrl_run = run;
  assign ctrl_min_free = min_free;

  // status
  always_ff @(posedge clk) begin
    idle <= idle_in;
    clearing_seen <= clearing;
  end

  assign clear_overflow = accept_write && hit_status && request_wdata[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_overflow <= 1'b0;
    end else if (count_pulse[7]) begin
      pending_overflow <= 1'b1;
    end else if (clear_overflow) begin
      pending_overflow <= 1'b0;
    end
  end

  assign status_value = {23'd0, pending_overflow, 5'd0, hold_busy, clearing_seen, idle};

  // commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_clear_all <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      cfg_clear_all <= accept_write && hit_command && request_wdata[0];
      clear_counters <= accept_write && hit_command && request_wdata[1];
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_pulse <= '0;
    end else begin
      count_pulse <= {cond_count, count_verdict, count_oversize, count_framing, count_discarded, count_segment};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n || clear_counters) begin
        counter[i] <= '0;
      end else if (count_pulse[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  assign counter_index = request_address[4:2];

  // holding register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_flow_clear <= 1'b0;
      hold_config <= 1'b0;
    end else if (accept_write && posted) begin
      hold_flow_clear <= hit_flow_clear;
      hold_config <= !hit_flow_clear;
    end else begin
      hold_config <= 1'b0;
      if (clear_ready) begin
        hold_flow_clear <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_write && posted) begin
      hold_data <= request_wdata;
    end
  end

  assign hold_busy = hold_flow_clear || hold_config;
  assign clear_valid = hold_flow_clear;
  assign clear_flow = hold_data[9:0];

  // condition unit port
  // a signature or initial-state write drains in the cycle after it is held, which is always before the next
  // access reaches decode, so reads and drains never meet on this port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_read <= 1'b0;
    end else begin
      cfg_read <= cfg_read_start;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_read_start || (accept_write && (hit_sig || hit_init_state))) begin
      cfg_address <= hit_init_state ? CFG_INIT_STATE : {1'b0, request_address[7:2]};
    end
  end

  assign cfg_valid = hold_config || cfg_read;
  assign cfg_write = hold_config;
  assign cfg_addr = cfg_address;
  assign cfg_wdata = hold_data;

  // table load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_wdata_low <= '0;
      table_wdata_high <= '0;
    end else begin
      if (accept_write && hit_wdata_low) begin
        table_wdata_low <= request_wdata;
      end
      if (accept_write && hit_wdata_high) begin
        table_wdata_high <= request_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_start) begin
      table_row <= request_wdata[7:0];
      table_lane <= table_lane_field;
      table_all <= request_wdata[12];
      table_target <= request_wdata[13];
      table_read <= request_wdata[14];
      table_half <= request_wdata[15];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_pending <= '0;
    end else begin
      table_valid <= table_start;
      if (table_start) begin
        table_pending <= table_tiles;
      end else begin
        table_pending <= table_left;
      end
    end
  end

  assign table_answer = tbl_rvalid & table_pending;
  assign table_left = table_pending & ~tbl_rvalid;
  assign table_done = table_left == '0;

  always_comb begin
    table_answer_data = '0;
    for (int t = 0; t < TILES; t++) begin
      table_answer_data = table_answer_data | (tbl_rdata[32*t +: 32] & {32{table_answer[t]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_rdata <= '0;
    end else if (table_read && table_answer != '0) begin
      table_rdata <= table_answer_data;
    end
  end

  // the row data stays in TBL_WDATA_LO/HI, which cannot change while an access is outstanding
  assign tbl_bus[TBL_WDATA +: 64] = {table_wdata_high, table_wdata_low[31:1], table_read ? table_half : table_wdata_low[0]};
  assign tbl_bus[TBL_ADDR +: 8] = table_row;
  assign tbl_bus[TBL_LANE +: 4] = table_lane;
  assign tbl_bus[TBL_ALL] = table_all;
  assign tbl_bus[TBL_TARGET] = table_target;
  assign tbl_bus[TBL_READ] = table_read;
  assign tbl_bus[TBL_VALID] = table_valid;

  // read data
  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_ctrl) begin
      read_value = {18'd0, min_free, 7'd0, run};
    end
    if (hit_status) begin
      read_value = status_value;
    end
    if (hit_counter) begin
      read_value = counter[counter_index];
    end
    if (hit_wdata_low) begin
      read_value = table_wdata_low;
    end
    if (hit_wdata_high) begin
      read_value = table_wdata_high;
    end
    if (hit_rdata) begin
      read_value = table_rdata;
    end
  end

endmodule
