module pse_tile_events
  import pse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // lane queue heads
  input  logic [LANES_PER_TILE-1:0] lane_valid,
  input  logic [LANES_PER_TILE-1:0][EVENT_BITS-1:0] lane_data,
  output logic [LANES_PER_TILE-1:0] lane_take,

  // event output
  input  logic evt_credit,
  output logic evt_valid,
  output logic [EVENT_BITS-1:0] evt_data
);

  localparam int CREDIT_BITS = $clog2(EVENT_QUEUE_DEPTH + 1);

  logic [LANES_PER_TILE-1:0] after_last;
  logic [LANES_PER_TILE-1:0] upper;
  logic [LANES_PER_TILE-1:0] grant;
  logic [LANES_PER_TILE-1:0] above_grant;
  logic [EVENT_BITS-1:0] selected;
  logic send;
  logic [CREDIT_BITS-1:0] credits;

  // round robin from the lane after the last grant
  assign upper = lane_valid & after_last;

  always_comb begin
    grant = '0;
    for (int k = LANES_PER_TILE - 1; k >= 0; k--) begin
      if (upper != '0 ? upper[k] : lane_valid[k]) begin
        grant = '0;
        grant[k] = 1'b1;
      end
    end
  end

  always_comb begin
    above_grant = '0;
    for (int k = 1; k < LANES_PER_TILE; k++) begin
      above_grant[k] = above_grant[k-1] || grant[k-1];
    end
  end

  always_comb begin
    selected = '0;
    for (int k = 0; k < LANES_PER_TILE; k++) begin
      selected = selected | (lane_data[k] & {EVENT_BITS{grant[k]}});
    end
  end

  assign send = (lane_valid != '0) && (credits != '0);
  assign lane_take = grant & {LANES_PER_TILE{send}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
      credits <= CREDIT_BITS'(EVENT_QUEUE_DEPTH);
      evt_valid <= 1'b0;
    end else begin
      if (send) begin
        after_last <= above_grant;
      end
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(evt_credit);
      evt_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      evt_data <= selected;
    end
  end

endmodule
