module pse_condition_output
  import pse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic push,
  input  logic [VERDICT_BITS-1:0] push_data,
  output logic full,
  output logic empty,

  output logic vrd_valid,
  output logic [VERDICT_BITS-1:0] vrd_data,
  input  logic vrd_ready
);

  logic head_valid_q;
  logic [VERDICT_BITS-1:0] head_q;
  logic tail_valid_q;
  logic [VERDICT_BITS-1:0] tail_q;
  logic head_free;

  // the head is the output register and the tail holds one verdict behind it
  assign head_free = !head_valid_q || vrd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q <= tail_valid_q || push;
      tail_valid_q <= tail_valid_q && push;
    end else if (push) begin
      tail_valid_q <= 1'b1;
    end
  end

  // The data registers load whenever their entry is free, so push, which is decided late in write-back, reaches only
  // the valid bits. A full queue never sees a push.
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_q <= tail_valid_q ? tail_q : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!tail_valid_q) begin
      tail_q <= push_data;
    end
  end

  // full stops the pipeline only while its write-back stage holds a verdict
  assign full = head_valid_q && tail_valid_q;
  assign empty = !head_valid_q && !tail_valid_q;
  assign vrd_valid = head_valid_q;
  assign vrd_data = head_q;

endmodule
