module pse_ram_payload (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [6-1:0] addr,
  input  logic [256-1:0] wdata,
  output logic [256-1:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
