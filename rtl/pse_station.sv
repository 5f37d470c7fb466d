module pse_station #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_MASK = '0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // only the bits in RESET_MASK (valid and credit bits) are reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q <= d & ~RESET_MASK;
    end else begin
      q <= d;
    end
  end

endmodule
