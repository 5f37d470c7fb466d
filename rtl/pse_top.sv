module pse_top
  import pse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic ing_tvalid,
  output logic ing_tready,
  input  logic [255:0] ing_tdata,
  input  logic [31:0] ing_tkeep,
  input  logic ing_tlast,
  input  logic [43:0] ing_tuser,

  output logic egr_tvalid,
  input  logic egr_tready,
  output logic [VERDICT_BITS-1:0] egr_tdata,

  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int TILE_SCAN_BASE = TOP_OWN_SCAN_CHAINS;
  localparam int COND_SCAN_BASE = TOP_OWN_SCAN_CHAINS + TILES * TILE_SCAN_CHAINS;

  // segment bus, table bus and event valid bits are reset at the stations
  localparam logic [SEG_BUS_BITS-1:0] SEG_RESET_MASK = (SEG_BUS_BITS'(1) << SEG_DAT_VALID)
                                                     | (SEG_BUS_BITS'(1) << SEG_START_VALID);
  localparam logic [TBL_BUS_BITS-1:0] TBL_RESET_MASK = TBL_BUS_BITS'(1) << TBL_VALID;
  localparam logic [EVENT_BITS:0] EVENT_RESET_MASK = (EVENT_BITS + 1)'(1) << EVENT_BITS;
  localparam logic [32:0] RDATA_RESET_MASK = 33'(1) << 32;

  // resets
  logic core_rst_n_sync;
  logic core_rst_n_q;
  logic [TILES-1:0] tile_rst_n_q;
  logic condition_rst_n_q;
  logic hub_rst_n_q;
  logic apb_rst_n;

  // register crossing
  logic xreq;
  logic [15:0] xaddr;
  logic xwrite;
  logic [31:0] xwdata;
  logic [3:0] xstrb;
  logic xack;
  logic [31:0] xrdata;
  logic xerr;

  // register block
  logic ctrl_run;
  logic [5:0] ctrl_min_free;
  logic idle_all;
  logic clear_valid;
  logic [FLOW_BITS-1:0] clear_flow;
  logic clear_ready;
  logic cfg_valid;
  logic cfg_write;
  logic [6:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic cfg_clear_all;
  logic [TBL_BUS_BITS-1:0] tbl_bus;
  logic [TILES-1:0] tbl_rvalid;
  logic [32*TILES-1:0] tbl_rdata;

  // dispatcher
  logic [SEG_BUS_BITS-1:0] seg_bus;
  logic [LANES-1:0] seg_credit;
  logic fch_valid;
  logic fch_op;
  logic [FLOW_BITS-1:0] fch_flow;
  logic fch_dir;
  logic [SEQ_BITS-1:0] fch_seq;
  logic [SLOT_BITS-1:0] fch_slot;
  logic fch_credit;
  logic rep_valid;
  logic [SLOT_BITS-1:0] rep_slot;
  logic [STATE_BITS-1:0] rep_state;
  logic rep_wait;
  logic rep_done_valid;
  logic [SLOT_BITS-1:0] rep_done_slot;
  logic rep_done_clear;
  logic count_segment;
  logic count_discarded;
  logic count_framing;
  logic count_oversize;
  logic dispatcher_idle;
  logic dispatcher_ready;

  // condition unit and egress
  logic [TILES-1:0] evt_valid;
  logic [EVENT_BITS*TILES-1:0] evt_data;
  logic [TILES-1:0] evt_credit;
  logic vrd_valid;
  logic [VERDICT_BITS-1:0] vrd_data;
  logic vrd_ready;
  logic cfg_clearing;
  logic condition_idle;
  logic [2:0] cond_count;
  logic count_verdict;
  logic egress_empty;
  logic egress_valid;

  // tile side of the stations
  logic [SEG_BUS_BITS-1:0] tile_seg_bus [TILES];
  logic [TBL_BUS_BITS-1:0] tile_tbl_bus [TILES];
  logic [LANES_PER_TILE-1:0] tile_seg_credit [TILES];
  logic [TILES-1:0] tile_evt_valid;
  logic [EVENT_BITS-1:0] tile_evt_data [TILES];
  logic [TILES-1:0] tile_evt_credit;
  logic [TILES-1:0] tile_tbl_rvalid;
  logic [31:0] tile_tbl_rdata [TILES];
  logic [TILES-1:0] tile_idle;

  // core reset: synchronizer, one register, then one stage to every partition
  pse_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n_sync)
  );

  always_ff @(posedge clk) begin
    core_rst_n_q <= core_rst_n_sync;
  end

  // One reset stage per partition, each a station of its own so that synthesis keeps them
  // apart and each can sit beside its partition.
  for (genvar t = 0; t < TILES; t++) begin : g_tile_reset
    pse_station #(
      .WIDTH(1)
    ) u_reset_station (
      .clk(clk),
      .rst_n(1'b1),
      .d(core_rst_n_q),
      .q(tile_rst_n_q[t])
    );
  end

  pse_station #(
    .WIDTH(1)
  ) u_condition_reset_station (
    .clk(clk),
    .rst_n(1'b1),
    .d(core_rst_n_q),
    .q(condition_rst_n_q)
  );

  pse_station #(
    .WIDTH(1)
  ) u_hub_reset_station (
    .clk(clk),
    .rst_n(1'b1),
    .d(core_rst_n_q),
    .q(hub_rst_n_q)
  );

  pse_reset_sync u_apb_reset (
    .clk(apb_pclk),
    .rst_n_in(apb_presetn),
    .rst_n_out(apb_rst_n)
  );

  // configuration
  pse_apb_slave u_apb (
    .apb_pclk(apb_pclk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_rst_n(core_rst_n_q),
    .xreq(xreq),
    .xaddr(xaddr),
    .xwrite(xwrite),
    .xwdata(xwdata),
    .xstrb(xstrb),
    .xack(xack),
    .xrdata(xrdata),
    .xerr(xerr)
  );

  assign idle_all = dispatcher_idle && &tile_idle && condition_idle && egress_empty;

  pse_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n_q),
    .scan_en(scan_en),
    .xreq(xreq),
    .xaddr(xaddr),
    .xwrite(xwrite),
    .xwdata(xwdata),
    .xstrb(xstrb),
    .xack(xack),
    .xrdata(xrdata),
    .xerr(xerr),
    .ctrl_run(ctrl_run),
    .ctrl_min_free(ctrl_min_free),
    .idle_in(idle_all),
    .clearing(cfg_clearing),
    .count_segment(count_segment),
    .count_discarded(count_discarded),
    .count_framing(count_framing),
    .count_oversize(count_oversize),
    .count_verdict(count_verdict),
    .cond_count(cond_count),
    .clear_valid(clear_valid),
    .clear_flow(clear_flow),
    .clear_ready(clear_ready),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_clear_all(cfg_clear_all),
    .tbl_bus(tbl_bus),
    .tbl_rvalid(tbl_rvalid),
    .tbl_rdata(tbl_rdata)
  );

  // ingress and segment bus source
  pse_dispatcher u_dispatcher (
    .clk(clk),
    .rst_n(hub_rst_n_q),
    .scan_en(scan_en),
    .ing_tvalid(ing_tvalid),
    .ing_tready(dispatcher_ready),
    .ing_tdata(ing_tdata),
    .ing_tkeep(ing_tkeep),
    .ing_tlast(ing_tlast),
    .ing_tuser(ing_tuser),
    .seg_bus(seg_bus),
    .seg_credit(seg_credit),
    .fch_valid(fch_valid),
    .fch_op(fch_op),
    .fch_flow(fch_flow),
    .fch_dir(fch_dir),
    .fch_seq(fch_seq),
    .fch_slot(fch_slot),
    .fch_credit(fch_credit),
    .rep_valid(rep_valid),
    .rep_slot(rep_slot),
    .rep_state(rep_state),
    .rep_wait(rep_wait),
    .rep_done_valid(rep_done_valid),
    .rep_done_slot(rep_done_slot),
    .rep_done_clear(rep_done_clear),
    .run(ctrl_run),
    .min_free(ctrl_min_free),
    .clearing(cfg_clearing),
    .clear_valid(clear_valid),
    .clear_flow(clear_flow),
    .clear_ready(clear_ready),
    .count_segment(count_segment),
    .count_discarded(count_discarded),
    .count_framing(count_framing),
    .count_oversize(count_oversize),
    .idle(dispatcher_idle)
  );

  // bus stations: tiles 0 and 3 are one register further away
  for (genvar t = 0; t < TILES; t++) begin : g_hop
    if (t == 0 || t == TILES - 1) begin : g_station
      pse_station #(
        .WIDTH(SEG_BUS_BITS),
        .RESET_MASK(SEG_RESET_MASK)
      ) u_seg_station (
        .clk(clk),
        .rst_n(tile_rst_n_q[t]),
        .d(seg_bus),
        .q(tile_seg_bus[t])
      );

      pse_station #(
        .WIDTH(TBL_BUS_BITS),
        .RESET_MASK(TBL_RESET_MASK)
      ) u_tbl_station (
        .clk(clk),
        .rst_n(tile_rst_n_q[t]),
        .d(tbl_bus),
        .q(tile_tbl_bus[t])
      );

      pse_station #(
        .WIDTH(LANES_PER_TILE),
        .RESET_MASK('1)
      ) u_credit_station (
        .clk(clk),
        .rst_n(tile_rst_n_q[t]),
        .d(tile_seg_credit[t]),
        .q(seg_credit[LANES_PER_TILE*t +: LANES_PER_TILE])
      );

      pse_station #(
        .WIDTH(EVENT_BITS + 1),
        .RESET_MASK(EVENT_RESET_MASK)
      ) u_event_station (
        .clk(clk),
        .rst_n(tile_rst_n_q[t]),
        .d({tile_evt_valid[t], tile_evt_data[t]}),
        .q({evt_valid[t], evt_data[EVENT_BITS*t +: EVENT_BITS]})
      );

      pse_station #(
        .WIDTH(1),
        .RESET_MASK(1'b1)
      ) u_event_credit_station (
        .clk(clk),
        .rst_n(tile_rst_n_q[t]),
        .d(evt_credit[t]),
        .q(tile_evt_credit[t])
      );

      pse_station #(
        .WIDTH(33),
        .RESET_MASK(RDATA_RESET_MASK)
      ) u_rdata_station (
        .clk(clk),
        .rst_n(tile_rst_n_q[t]),
        .d({tile_tbl_rvalid[t], tile_tbl_rdata[t]}),
        .q({tbl_rvalid[t], tbl_rdata[32*t +: 32]})
      );
    end else begin : g_direct
      assign tile_seg_bus[t] = seg_bus;
      assign tile_tbl_bus[t] = tbl_bus;
      assign seg_credit[LANES_PER_TILE*t +: LANES_PER_TILE] = tile_seg_credit[t];
      assign evt_valid[t] = tile_evt_valid[t];
      assign evt_data[EVENT_BITS*t +: EVENT_BITS] = tile_evt_data[t];
      assign tile_evt_credit[t] = evt_credit[t];
      assign tbl_rvalid[t] = tile_tbl_rvalid[t];
      assign tbl_rdata[32*t +: 32] = tile_tbl_rdata[t];
    end
  end

  // matcher tiles
  pse_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_rst_n_q[0]),
    .tile_index(2'd0),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_BASE + 0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_BASE + 0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .seg_bus(tile_seg_bus[0]),
    .seg_credit(tile_seg_credit[0]),
    .evt_valid(tile_evt_valid[0]),
    .evt_data(tile_evt_data[0]),
    .evt_credit(tile_evt_credit[0]),
    .tbl_bus(tile_tbl_bus[0]),
    .tbl_rvalid(tile_tbl_rvalid[0]),
    .tbl_rdata(tile_tbl_rdata[0]),
    .cfg_idle(tile_idle[0])
  );

  pse_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_rst_n_q[1]),
    .tile_index(2'd1),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_BASE + 1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_BASE + 1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .seg_bus(tile_seg_bus[1]),
    .seg_credit(tile_seg_credit[1]),
    .evt_valid(tile_evt_valid[1]),
    .evt_data(tile_evt_data[1]),
    .evt_credit(tile_evt_credit[1]),
    .tbl_bus(tile_tbl_bus[1]),
    .tbl_rvalid(tile_tbl_rvalid[1]),
    .tbl_rdata(tile_tbl_rdata[1]),
    .cfg_idle(tile_idle[1])
  );

  pse_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_rst_n_q[2]),
    .tile_index(2'd2),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_BASE + 2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_BASE + 2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .seg_bus(tile_seg_bus[2]),
    .seg_credit(tile_seg_credit[2]),
    .evt_valid(tile_evt_valid[2]),
    .evt_data(tile_evt_data[2]),
    .evt_credit(tile_evt_credit[2]),
    .tbl_bus(tile_tbl_bus[2]),
    .tbl_rvalid(tile_tbl_rvalid[2]),
    .tbl_rdata(tile_tbl_rdata[2]),
    .cfg_idle(tile_idle[2])
  );

  pse_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_rst_n_q[3]),
    .tile_index(2'd3),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_BASE + 3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[TILE_SCAN_BASE + 3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .seg_bus(tile_seg_bus[3]),
    .seg_credit(tile_seg_credit[3]),
    .evt_valid(tile_evt_valid[3]),
    .evt_data(tile_evt_data[3]),
    .evt_credit(tile_evt_credit[3]),
    .tbl_bus(tile_tbl_bus[3]),
    .tbl_rvalid(tile_tbl_rvalid[3]),
    .tbl_rdata(tile_tbl_rdata[3]),
    .cfg_idle(tile_idle[3])
  );

  // condition unit
  pse_condition u_condition (
    .clk(clk),
    .rst_n(condition_rst_n_q),
    .scan_en(scan_en),
    .scan_in(scan_in[COND_SCAN_BASE +: COND_SCAN_CHAINS]),
    .scan_out(scan_out[COND_SCAN_BASE +: COND_SCAN_CHAINS]),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .evt_credit(evt_credit),
    .fch_valid(fch_valid),
    .fch_op(fch_op),
    .fch_flow(fch_flow),
    .fch_dir(fch_dir),
    .fch_seq(fch_seq),
    .fch_slot(fch_slot),
    .fch_credit(fch_credit),
    .rep_valid(rep_valid),
    .rep_slot(rep_slot),
    .rep_state(rep_state),
    .rep_wait(rep_wait),
    .rep_done_valid(rep_done_valid),
    .rep_done_slot(rep_done_slot),
    .rep_done_clear(rep_done_clear),
    .vrd_valid(vrd_valid),
    .vrd_data(vrd_data),
    .vrd_ready(vrd_ready),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_clear_all(cfg_clear_all),
    .cfg_clearing(cfg_clearing),
    .cfg_idle(condition_idle),
    .cfg_count(cond_count)
  );

  // verdict output
  pse_egress u_egress (
    .clk(clk),
    .rst_n(hub_rst_n_q),
    .vrd_valid(vrd_valid),
    .vrd_data(vrd_data),
    .vrd_ready(vrd_ready),
    .egr_tvalid(egress_valid),
    .egr_tready(egr_tready),
    .egr_tdata(egr_tdata),
    .count_verdict(count_verdict),
    .empty(egress_empty)
  );

  // The dispatcher and egress see the reset only at the third clk edge after rst_n falls, so their
  // power-up values could pass a transfer. The synchronizer output closes both ports from the first edge.
  assign ing_tready = dispatcher_ready && core_rst_n_sync;
  assign egr_tvalid = egress_valid && core_rst_n_sync;

  // own chains are stitched by the flow
  assign scan_out[TOP_OWN_SCAN_CHAINS-1:0] = '0;

endmodule
