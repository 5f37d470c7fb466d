module pse_condition_arbiter
  import pse_pkg::*;
#(
  parameter int FETCH_BITS = 1 + FLOW_BITS + 1 + SEQ_BITS + SLOT_BITS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,

  input  logic fetch_valid,
  input  logic [FETCH_BITS-1:0] fetch_data,
  output logic fetch_take,

  input  logic [TILES-1:0] event_valid,
  input  logic [EVENT_BITS*TILES-1:0] event_data,
  output logic [TILES-1:0] event_take,

  output logic op_valid,
  output logic op_fetch,
  output logic op_clear,
  output logic op_accept,
  output logic op_save,
  output logic [FLOW_BITS-1:0] op_flow,
  output logic op_dir,
  output logic [SEQ_BITS-1:0] op_seq,
  output logic [STATE_BITS-1:0] op_state,
  output logic [TIME_BITS-1:0] op_time,
  output logic op_wait,
  output logic [SLOT_BITS-1:0] op_slot
);

  // fetch entry packing: slot, seq, dir, flow, op
  localparam int FETCH_OP = 0;
  localparam int FETCH_FLOW = 1;
  localparam int FETCH_DIR = FETCH_FLOW + FLOW_BITS;
  localparam int FETCH_SEQ = FETCH_DIR + 1;
  localparam int FETCH_SLOT = FETCH_SEQ + SEQ_BITS;
  localparam int TILE_BITS = $clog2(TILES);

  logic [TILE_BITS-1:0] last_q;
  logic [TILES-1:0] grant;
  logic [TILE_BITS-1:0] grant_index;
  logic [EVENT_BITS-1:0] chosen;
  logic event_any;

  // round robin over the tiles, starting after the last one served
  always_comb begin
    grant = '0;
    grant_index = last_q;
    for (int i = TILES; i >= 1; i--) begin
      if (event_valid[TILE_BITS'(32'(last_q) + i)]) begin
        grant = '0;
        grant[TILE_BITS'(32'(last_q) + i)] = 1'b1;
        grant_index = TILE_BITS'(32'(last_q) + i);
      end
    end
  end

  always_comb begin
    chosen = '0;
    for (int t = 0; t < TILES; t++) begin
      chosen = chosen | (event_data[EVENT_BITS*t +: EVENT_BITS] & {EVENT_BITS{grant[t]}});
    end
  end

  // fetches first, for latency
  assign event_any = event_valid != '0;
  assign op_valid = fetch_valid || event_any;
  assign fetch_take = enable && fetch_valid;
  assign event_take = (enable && !fetch_valid) ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= '0;
    end else if (event_take != '0) begin
      last_q <= grant_index;
    end
  end

  // operation fields
  assign op_fetch = fetch_valid && !fetch_data[FETCH_OP];
  assign op_clear = fetch_valid && fetch_data[FETCH_OP];
  assign op_accept = !fetch_valid && !chosen[EVT_KIND];
  assign op_save = !fetch_valid && chosen[EVT_KIND];
  assign op_flow = fetch_valid ? fetch_data[FETCH_FLOW +: FLOW_BITS] : chosen[EVT_FLOW +: FLOW_BITS];
  assign op_dir = fetch_valid ? fetch_data[FETCH_DIR] : chosen[EVT_DIR];
  assign op_seq = fetch_valid ? fetch_data[FETCH_SEQ +: SEQ_BITS] : chosen[EVT_SEQ +: SEQ_BITS];
  assign op_slot = fetch_valid ? fetch_data[FETCH_SLOT +: SLOT_BITS] : {chosen[EVT_LANE +: LANE_BITS], chosen[EVT_CTX]};
  assign op_state = chosen[EVT_STATE +: STATE_BITS];
  assign op_time = chosen[EVT_TIME +: TIME_BITS];
  assign op_wait = chosen[EVT_WAIT];

endmodule
