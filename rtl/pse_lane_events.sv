module pse_lane_events
  import pse_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic clk,
  input  logic rst_n,

  // write from the lane state register stage
  input  logic write,
  input  logic write_ctx,
  input  logic [STATE_BITS-1:0] write_state,
  input  logic [10:0] write_index,
  input  logic [TIME_BITS-1:0] write_time,
  input  logic write_accept,
  input  logic write_save,
  input  logic write_bump,

  // head towards the tile arbiter
  input  logic take,
  output logic head_valid,
  output logic head_ctx,
  output logic [STATE_BITS-1:0] head_state,
  output logic [11:0] head_offset,
  output logic [TIME_BITS-1:0] head_time,
  output logic head_accept,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  typedef struct packed {
    logic ctx;
    logic [STATE_BITS-1:0] state;
    logic [10:0] index;
    logic [TIME_BITS-1:0] time_stamp;
    logic accept;
    logic save;
    logic bump;
  } entry_t;

  entry_t entry [DEPTH];
  entry_t incoming;
  logic pop;
  logic [$clog2(DEPTH+1)-1:0] fill;

  assign incoming.ctx = write_ctx;
  assign incoming.state = write_state;
  assign incoming.index = write_index;
  assign incoming.time_stamp = write_time;
  assign incoming.accept = write_accept;
  assign incoming.save = write_save;
  assign incoming.bump = write_bump;

  // an entry holding an accept and the save is sent twice, accept first
  assign head_valid = (count != '0);
  assign head_ctx = entry[0].ctx;
  assign head_state = entry[0].state;
  assign head_time = entry[0].time_stamp;
  assign head_accept = entry[0].accept;
  assign head_offset = {1'b0, entry[0].index} + {11'd0, !entry[0].accept && entry[0].bump};
  assign pop = take && !(entry[0].accept && entry[0].save);
  assign fill = count - {{($clog2(DEPTH+1)-1){1'b0}}, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= fill + {{($clog2(DEPTH+1)-1){1'b0}}, write};
    end
  end

  // shift queue, head at entry 0
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && fill == i[$clog2(DEPTH+1)-1:0]) begin
        entry[i] <= incoming;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[i+1];
      end else if (take && !pop && i == 0) begin
        entry[i].accept <= 1'b0;
      end
    end
  end

endmodule
