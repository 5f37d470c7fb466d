module pse_lane_events
  import pse_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic clk,
  input  logic rst_n,

  // from the lane state register stage, accept ahead of save
  input  logic write_accept,
  input  logic write_save,
  input  logic write_ctx,
  input  logic [STATE_BITS-1:0] write_state,
  input  logic [SEQ_BITS-1:0] accept_seq,
  input  logic [SEQ_BITS-1:0] save_seq,
  input  logic [TIME_BITS-1:0] write_time,

  // head towards the tile arbiter
  input  logic take,
  output logic head_valid,
  output logic head_ctx,
  output logic head_save,
  output logic [STATE_BITS-1:0] head_state,
  output logic [SEQ_BITS-1:0] head_seq,
  output logic [TIME_BITS-1:0] head_time,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH+1);
  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic ctx;
    logic save;
    logic [STATE_BITS-1:0] state;
    logic [SEQ_BITS-1:0] seq;
    logic [TIME_BITS-1:0] time_stamp;
  } entry_t;

  entry_t entry [DEPTH];
  entry_t accept_entry;
  entry_t save_entry;
  entry_t head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_second;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [1:0] writes;

  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign accept_entry.ctx = write_ctx;
  assign accept_entry.save = 1'b0;
  assign accept_entry.state = write_state;
  assign accept_entry.seq = accept_seq;
  assign accept_entry.time_stamp = write_time;
  assign save_entry.ctx = write_ctx;
  assign save_entry.save = 1'b1;
  assign save_entry.state = write_state;
  assign save_entry.seq = save_seq;
  assign save_entry.time_stamp = '0;

  assign head = entry[read_pointer];
  assign head_valid = (count != '0);
  assign head_ctx = head.ctx;
  assign head_save = head.save;
  assign head_state = head.state;
  assign head_seq = head.seq;
  assign head_time = head.time_stamp;

  assign writes = {1'b0, write_accept} + {1'b0, write_save};
  assign write_second = advance(write_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= count - COUNT_BITS'(take) + COUNT_BITS'(writes);
      if (write_accept && write_save) begin
        write_pointer <= advance(write_second);
      end else if (write_accept || write_save) begin
        write_pointer <= write_second;
      end
      if (take) begin
        read_pointer <= advance(read_pointer);
      end
    end
  end

  // the lane reserves room before it issues, so a write never meets a full queue
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_accept && write_pointer == POINTER_BITS'(i)) begin
        entry[i] <= accept_entry;
      end else if (write_save && !write_accept && write_pointer == POINTER_BITS'(i)) begin
        entry[i] <= save_entry;
      end else if (write_save && write_accept && write_second == POINTER_BITS'(i)) begin
        entry[i] <= save_entry;
      end
    end
  end

endmodule
