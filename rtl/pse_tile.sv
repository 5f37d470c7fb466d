module pse_tile
  import pse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] tile_index,
  input  logic scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,

  // segment bus
  input  logic [SEG_BUS_BITS-1:0] seg_bus,
  output logic [LANES_PER_TILE-1:0] seg_credit,

  // events
  output logic evt_valid,
  output logic [EVENT_BITS-1:0] evt_data,
  input  logic evt_credit,

  // table bus
  input  logic [TBL_BUS_BITS-1:0] tbl_bus,
  output logic tbl_rvalid,
  output logic [31:0] tbl_rdata,
  output logic cfg_idle
);

  localparam int INDEX_BITS = $clog2(LANES_PER_TILE);

  // input registers
  logic seg_dat_valid;
  logic seg_start_valid;
  logic [SEG_BUS_BITS-1:0] seg_fields;
  logic tbl_valid;
  logic [TBL_BUS_BITS-2:0] tbl_fields;

  logic [1:0] tile_number;
  logic [TIME_BITS-1:0] time_count;

  // per lane
  logic [LANES_PER_TILE-1:0][LANE_BITS-1:0] lane_index;
  logic [LANES_PER_TILE-1:0] beat_valid;
  logic [LANES_PER_TILE-1:0] start_valid;
  logic [LANES_PER_TILE-1:0] table_valid;
  logic [LANES_PER_TILE-1:0][31:0] class_rdata;
  logic [LANES_PER_TILE-1:0][63:0] transition_rdata;
  logic [LANES_PER_TILE-1:0] event_valid;
  logic [LANES_PER_TILE-1:0][EVENT_BITS-1:0] event_data;
  logic [LANES_PER_TILE-1:0] event_take;
  logic [LANES_PER_TILE-1:0] lane_idle;

  // table read-back
  logic table_hit;
  logic table_read;
  logic [INDEX_BITS-1:0] table_lane;
  logic read_valid;
  logic read_pending;
  logic [INDEX_BITS-1:0] read_lane;
  logic read_target;
  logic read_half;
  logic [31:0] read_class;
  logic [63:0] read_row;
  logic [31:0] read_data;

  assign scan_out = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_dat_valid <= 1'b0;
      seg_start_valid <= 1'b0;
      tbl_valid <= 1'b0;
    end else begin
      seg_dat_valid <= seg_bus[SEG_DAT_VALID];
      seg_start_valid <= seg_bus[SEG_START_VALID];
      tbl_valid <= tbl_bus[TBL_VALID];
    end
  end

  // tile_index is static, registered so that the lane decode starts at a flop
  always_ff @(posedge clk) begin
    seg_fields <= seg_bus;
    tbl_fields <= tbl_bus[TBL_BUS_BITS-2:0];
    tile_number <= tile_index;
  end

  // time counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_count <= '0;
    end else begin
      time_count <= time_count + 1'b1;
    end
  end

  // lane decode
  for (genvar k = 0; k < LANES_PER_TILE; k++) begin : g_decode
    assign lane_index[k] = LANE_BITS'(tile_number * LANES_PER_TILE + k);
    assign beat_valid[k] = seg_dat_valid && (seg_fields[SEG_DAT_LANE +: LANE_BITS] == lane_index[k]);
    assign start_valid[k] = seg_start_valid && (seg_fields[SEG_START_SLOT+1 +: LANE_BITS] == lane_index[k]);
    assign table_valid[k] = tbl_valid && ((tbl_fields[TBL_LANE +: LANE_BITS] == lane_index[k]) || (tbl_fields[TBL_ALL] && !tbl_fields[TBL_READ]));
  end

  // lanes
  pse_lane u_lane0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lane_index(lane_index[0]),
    .time_count(time_count),
    .beat_valid(beat_valid[0]),
    .beat_sop(seg_fields[SEG_DAT_SOP]),
    .beat_eop(seg_fields[SEG_DAT_EOP]),
    .beat_bytes(seg_fields[SEG_DAT_BYTES +: 5]),
    .beat_header(seg_fields[SEG_HDR_CHUNK +: 23]),
    .beat_data(seg_fields[127:0]),
    .start_valid(start_valid[0]),
    .start_ctx(seg_fields[SEG_START_SLOT]),
    .start_state(seg_fields[SEG_START_STATE +: STATE_BITS]),
    .start_wait(seg_fields[SEG_START_WAIT]),
    .table_valid(table_valid[0]),
    .table_write(!tbl_fields[TBL_READ]),
    .table_target(tbl_fields[TBL_TARGET]),
    .table_addr(tbl_fields[TBL_ADDR +: 8]),
    .table_wdata(tbl_fields[TBL_WDATA +: 64]),
    .class_rdata(class_rdata[0]),
    .transition_rdata(transition_rdata[0]),
    .event_valid(event_valid[0]),
    .event_data(event_data[0]),
    .event_take(event_take[0]),
    .seg_credit(seg_credit[0]),
    .idle(lane_idle[0])
  );

  pse_lane u_lane1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lane_index(lane_index[1]),
    .time_count(time_count),
    .beat_valid(beat_valid[1]),
    .beat_sop(seg_fields[SEG_DAT_SOP]),
    .beat_eop(seg_fields[SEG_DAT_EOP]),
    .beat_bytes(seg_fields[SEG_DAT_BYTES +: 5]),
    .beat_header(seg_fields[SEG_HDR_CHUNK +: 23]),
    .beat_data(seg_fields[127:0]),
    .start_valid(start_valid[1]),
    .start_ctx(seg_fields[SEG_START_SLOT]),
    .start_state(seg_fields[SEG_START_STATE +: STATE_BITS]),
    .start_wait(seg_fields[SEG_START_WAIT]),
    .table_valid(table_valid[1]),
    .table_write(!tbl_fields[TBL_READ]),
    .table_target(tbl_fields[TBL_TARGET]),
    .table_addr(tbl_fields[TBL_ADDR +: 8]),
    .table_wdata(tbl_fields[TBL_WDATA +: 64]),
    .class_rdata(class_rdata[1]),
    .transition_rdata(transition_rdata[1]),
    .event_valid(event_valid[1]),
    .event_data(event_data[1]),
    .event_take(event_take[1]),
    .seg_credit(seg_credit[1]),
    .idle(lane_idle[1])
  );

  pse_lane u_lane2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lane_index(lane_index[2]),
    .time_count(time_count),
    .beat_valid(beat_valid[2]),
    .beat_sop(seg_fields[SEG_DAT_SOP]),
    .beat_eop(seg_fields[SEG_DAT_EOP]),
    .beat_bytes(seg_fields[SEG_DAT_BYTES +: 5]),
    .beat_header(seg_fields[SEG_HDR_CHUNK +: 23]),
    .beat_data(seg_fields[127:0]),
    .start_valid(start_valid[2]),
    .start_ctx(seg_fields[SEG_START_SLOT]),
    .start_state(seg_fields[SEG_START_STATE +: STATE_BITS]),
    .start_wait(seg_fields[SEG_START_WAIT]),
    .table_valid(table_valid[2]),
    .table_write(!tbl_fields[TBL_READ]),
    .table_target(tbl_fields[TBL_TARGET]),
    .table_addr(tbl_fields[TBL_ADDR +: 8]),
    .table_wdata(tbl_fields[TBL_WDATA +: 64]),
    .class_rdata(class_rdata[2]),
    .transition_rdata(transition_rdata[2]),
    .event_valid(event_valid[2]),
    .event_data(event_data[2]),
    .event_take(event_take[2]),
    .seg_credit(seg_credit[2]),
    .idle(lane_idle[2])
  );

  // the fourth lane exists only at four lanes per tile
  if (LANES_PER_TILE > 3) begin : g_lane3
    pse_lane u_lane3 (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .lane_index(lane_index[3]),
      .time_count(time_count),
      .beat_valid(beat_valid[3]),
      .beat_sop(seg_fields[SEG_DAT_SOP]),
      .beat_eop(seg_fields[SEG_DAT_EOP]),
      .beat_bytes(seg_fields[SEG_DAT_BYTES +: 5]),
      .beat_header(seg_fields[SEG_HDR_CHUNK +: 23]),
      .beat_data(seg_fields[127:0]),
      .start_valid(start_valid[3]),
      .start_ctx(seg_fields[SEG_START_SLOT]),
      .start_state(seg_fields[SEG_START_STATE +: STATE_BITS]),
      .start_wait(seg_fields[SEG_START_WAIT]),
      .table_valid(table_valid[3]),
      .table_write(!tbl_fields[TBL_READ]),
      .table_target(tbl_fields[TBL_TARGET]),
      .table_addr(tbl_fields[TBL_ADDR +: 8]),
      .table_wdata(tbl_fields[TBL_WDATA +: 64]),
      .class_rdata(class_rdata[3]),
      .transition_rdata(transition_rdata[3]),
      .event_valid(event_valid[3]),
      .event_data(event_data[3]),
      .event_take(event_take[3]),
      .seg_credit(seg_credit[3]),
      .idle(lane_idle[3])
    );
  end

  // event output
  pse_tile_events u_events (
    .clk(clk),
    .rst_n(rst_n),
    .lane_valid(event_valid),
    .lane_data(event_data),
    .lane_take(event_take),
    .evt_credit(evt_credit),
    .evt_valid(evt_valid),
    .evt_data(evt_data)
  );

  // table access answer, two cycles after the request register
  assign table_hit = |table_valid;
  assign table_read = tbl_fields[TBL_READ];

  always_comb begin
    table_lane = '0;
    for (int k = 0; k < LANES_PER_TILE; k++) begin
      if (table_valid[k]) begin
        table_lane = INDEX_BITS'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      tbl_rvalid <= 1'b0;
    end else begin
      read_valid <= table_hit;
      tbl_rvalid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (table_hit) begin
      read_pending <= table_read;
      read_lane <= table_lane;
      read_target <= tbl_fields[TBL_TARGET];
      read_half <= tbl_fields[TBL_WDATA];
    end
  end

  assign read_class = class_rdata[read_lane];
  assign read_row = transition_rdata[read_lane];
  assign read_data = read_target ? (read_half ? read_row[63:32] : read_row[31:0]) : (read_half ? 32'd0 : read_class);

  always_ff @(posedge clk) begin
    if (read_valid && read_pending) begin
      tbl_rdata <= read_data;
    end
  end

  // idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_idle <= 1'b1;
    end else begin
      cfg_idle <= (&lane_idle) && !(|beat_valid) && !(|start_valid) && !evt_valid;
    end
  end

endmodule
