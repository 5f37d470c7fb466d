module pse_ram_transition (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [8-1:0] addr,
  input  logic [64-1:0] wdata,
  output logic [64-1:0] rdata
);

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
