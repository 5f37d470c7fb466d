module pse_apb_slave (
  input  logic apb_pclk,
  input  logic apb_rst_n,
  input  logic apb_psel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic apb_penable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic core_rst_n,
  output logic xreq,
  output logic [15:0] xaddr,
  output logic xwrite,
  output logic [31:0] xwdata,
  output logic [3:0] xstrb,
  input  logic xack,
  input  logic [31:0] xrdata,
  input  logic xerr
);

  logic core_ready;
  logic ack_seen;
  logic request;
  logic ready;
  logic slverr;
  logic [31:0] rdata;
  logic start;
  logic core_absent;

  // synchronizers
  // both run without reset, so the first access after an apb reset already sees the true core state and
  // acknowledge level. the apb reset lasts at least four apb_pclk cycles, which flushes both stages.
  pse_sync u_core_reset_sync (
    .clk(apb_pclk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_ready)
  );

  pse_sync u_ack_sync (
    .clk(apb_pclk),
    .rst_n(1'b1),
    .d(xack),
    .q(ack_seen)
  );

  // transfer control
  // a transfer is taken on psel alone, because after an apb reset its setup phase may have passed unseen.
  // a new request waits until the previous acknowledge has fallen.
  assign core_absent = !core_ready;
  assign start = apb_psel && !request && !ready && core_ready && !ack_seen;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      ready <= 1'b0;
      slverr <= 1'b0;
      rdata <= '0;
    end else if (ready) begin
      ready <= 1'b0;
    end else if (request) begin
      if (ack_seen) begin
        request <= 1'b0;
        ready <= 1'b1;
        slverr <= xerr;
        rdata <= xrdata;
      end else if (core_absent) begin
        request <= 1'b0;
        ready <= 1'b1;
        slverr <= 1'b1;
      end
    end else if (apb_psel) begin
      if (core_absent) begin
        ready <= 1'b1;
        slverr <= 1'b1;
      end else if (!ack_seen) begin
        request <= 1'b1;
      end
    end
  end

  // held request
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      xaddr <= apb_paddr;
      xwrite <= apb_pwrite;
      xwdata <= apb_pwdata;
      xstrb <= apb_pstrb;
    end
  end

  assign xreq = request;

  // response
  // pready is gated with the synchronized reset, whose assertion is asynchronous, so no transfer completes
  // while apb_presetn is low.
  assign apb_pready = ready && apb_rst_n;
  assign apb_pslverr = slverr;
  assign apb_prdata = rdata;

endmodule
