module pse_egress
  import pse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic vrd_valid,
  input  logic [VERDICT_BITS-1:0] vrd_data,
  output logic vrd_ready,

  output logic egr_tvalid,
  input  logic egr_tready,
  output logic [VERDICT_BITS-1:0] egr_tdata,

  output logic count_verdict,
  output logic empty
);

  localparam int DEPTH = 4;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [VERDICT_BITS-1:0] queue_q [DEPTH];
  logic [INDEX_BITS-1:0] read_q;
  logic [INDEX_BITS-1:0] write_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;
  logic ready_q;
  logic out_valid_q;
  logic push;
  logic out_load;
  logic queue_empty;
  logic bypass;
  logic write;
  logic pop;

  assign push = vrd_valid && ready_q;
  assign out_load = !out_valid_q || egr_tready;
  assign queue_empty = count_q == '0;

  // an empty queue passes the verdict straight to the output register
  assign bypass = push && queue_empty && out_load;
  assign write = push && !bypass;
  assign pop = out_load && !queue_empty;
  assign count_next = count_q + COUNT_BITS'(write) - COUNT_BITS'(pop);

  // verdict queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      if (write) begin
        write_q <= write_q + 1'b1;
      end
      if (pop) begin
        read_q <= read_q + 1'b1;
      end
      count_q <= count_next;
      ready_q <= count_next < COUNT_BITS'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      queue_q[write_q] <= vrd_data;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= !queue_empty || push;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && (push || !queue_empty)) begin
      egr_tdata <= queue_empty ? vrd_data : queue_q[read_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_verdict <= 1'b0;
    end else begin
      count_verdict <= out_valid_q && egr_tready;
    end
  end

  assign vrd_ready = ready_q;
  assign egr_tvalid = out_valid_q;
  assign empty = queue_empty && !out_valid_q;

endmodule
