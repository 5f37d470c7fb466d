module pse_condition_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic take,

  output logic credit,
  output logic empty
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic input_valid_q;
  logic [WIDTH-1:0] input_data_q;
  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [INDEX_BITS-1:0] read_q;
  logic [INDEX_BITS-1:0] write_q;
  logic [COUNT_BITS-1:0] count_q;
  logic credit_q;
  logic stored;
  logic push;
  logic pop;

  // boundary register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data_q <= in_data;
  end

  // an empty queue offers the boundary register itself, so an idle unit loses no cycle here
  assign stored = count_q != '0;
  assign head_valid = stored || input_valid_q;
  assign head_data = stored ? entry_data[read_q] : input_data_q;

  assign pop = take && stored;
  assign push = input_valid_q && !(take && !stored);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (pop) begin
        read_q <= read_q + 1'b1;
      end
      if (push) begin
        write_q <= write_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // storage
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_q;

    pse_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_q == INDEX_BITS'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= input_data_q;
    end

    assign entry_data[e] = entry_q;
  end

  // one credit per entry removed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= take;
    end
  end

  assign credit = credit_q;
  assign empty = !head_valid;

endmodule
