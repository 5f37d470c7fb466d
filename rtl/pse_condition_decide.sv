module pse_condition_decide
  import pse_pkg::*;
#(
  parameter int ROW_BITS = ROW_CLEAR_ON_SAVE + 1
) (
  input  logic [ROW_BITS-1:0] entry,
  input  logic seq_equal,

  input  logic fetch,
  input  logic clear,
  input  logic accept,
  input  logic save,
  input  logic dir,
  input  logic [SEQ_BITS-1:0] seq,
  input  logic [STATE_BITS-1:0] state,
  input  logic wait_flag,

  input  logic request_signature,
  input  logic response_signature,
  input  logic needs_request,
  input  logic [4:0] match_index,
  input  logic [4:0] required,

  input  logic [STATE_BITS-1:0] init_request,
  input  logic [STATE_BITS-1:0] init_response,
  input  logic full,

  output logic [ROW_BITS-1:0] row_next,
  output logic writes,
  output logic [STATE_BITS-1:0] reply_state,
  output logic reply_wait,
  output logic mismatch,
  output logic verdict,
  output logic drop_nomatch,
  output logic drop_full,
  output logic insert
);

  logic [STATE_BITS-1:0] side_state;
  logic side_valid;
  logic request_busy;
  logic restarted;
  logic [MATCH_BITS-1:0] match;
  logic clear_on_save;
  logic continues;
  logic required_set;
  logic waits;

  // fields of the operation's direction
  assign side_state = dir ? entry[ROW_RSP_STATE +: STATE_BITS] : entry[ROW_REQ_STATE +: STATE_BITS];
  assign side_valid = dir ? entry[ROW_RSP_VALID] : entry[ROW_REQ_VALID];
  assign request_busy = entry[ROW_REQ_BUSY];
  assign restarted = entry[ROW_RESTARTED];
  assign match = entry[ROW_MATCH +: MATCH_BITS];
  assign clear_on_save = entry[ROW_CLEAR_ON_SAVE];

  // fetch reply
  assign continues = side_valid && seq_equal;
  assign mismatch = fetch && side_valid && !seq_equal;
  assign reply_state = continues ? side_state : (dir ? init_response : init_request);
  assign reply_wait = dir && request_busy;

  // response match
  assign required_set = match[required];
  assign verdict = response_signature && (!needs_request || (!clear_on_save && required_set));
  assign drop_nomatch = response_signature && needs_request && (clear_on_save || (!required_set && (!wait_flag || !request_busy)));
  assign waits = response_signature && needs_request && !clear_on_save && !required_set && wait_flag && request_busy;
  assign drop_full = waits && full;
  assign insert = waits && !full;

  assign writes = fetch || clear || save || (accept && dir == DIR_REQUEST);

  // new row
  always_comb begin
    row_next = entry;

    if (fetch) begin
      if (dir == DIR_REQUEST) begin
        row_next[ROW_REQ_BUSY] = 1'b1;
        if (mismatch) begin
          row_next[ROW_MATCH +: MATCH_BITS] = '0;
          row_next[ROW_RESTARTED] = 1'b1;
        end
      end else begin
        row_next[ROW_RSP_BUSY] = 1'b1;
        row_next[ROW_RESTARTED] = 1'b0;
        if (mismatch && !restarted) begin
          if (request_busy) begin
            row_next[ROW_CLEAR_ON_SAVE] = 1'b1;
          end else begin
            row_next[ROW_MATCH +: MATCH_BITS] = '0;
          end
        end
      end
    end

    if (request_signature) begin
      row_next[ROW_MATCH + 32'(match_index)] = 1'b1;
    end

    if (save) begin
      if (dir == DIR_REQUEST) begin
        row_next[ROW_REQ_STATE +: STATE_BITS] = state;
        row_next[ROW_REQ_SEQ +: SEQ_BITS] = seq;
        row_next[ROW_REQ_VALID] = 1'b1;
        row_next[ROW_REQ_BUSY] = 1'b0;
        if (clear_on_save) begin
          row_next[ROW_MATCH +: MATCH_BITS] = '0;
          row_next[ROW_CLEAR_ON_SAVE] = 1'b0;
        end
      end else begin
        row_next[ROW_RSP_STATE +: STATE_BITS] = state;
        row_next[ROW_RSP_SEQ +: SEQ_BITS] = seq;
        row_next[ROW_RSP_VALID] = 1'b1;
        row_next[ROW_RSP_BUSY] = 1'b0;
      end
    end

    if (clear) begin
      row_next = '0;
    end
  end

endmodule
