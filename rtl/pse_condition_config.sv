module pse_condition_config
  import pse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [6:0] cfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] cfg_rdata,

  input  logic [STATE_BITS-1:0] lookup_state,
  output logic lookup_enable,
  output logic lookup_response,
  output logic lookup_needs,
  output logic [5:0] lookup_id,
  output logic [4:0] lookup_required,

  output logic [STATE_BITS-1:0] init_request,
  output logic [STATE_BITS-1:0] init_response
);

  localparam int ENTRIES = 1 << STATE_BITS;
  localparam int ENTRY_BITS = 14;
  localparam int INIT_ADDRESS = 6;

  logic write_q;
  logic [6:0] write_addr_q;
  logic [13:0] write_low_q;
  logic [4:0] write_high_q;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [ENTRY_BITS-1:0] entry_data [ENTRIES];
  logic [ENTRIES-1:0] read_select;
  logic [31:0] read_word [ENTRIES];
  logic init_select;
  logic [31:0] init_word;
  logic [31:0] read_value;
  logic rdata_clk;
  logic [ENTRY_BITS-1:0] found_entry;
  logic [STATE_BITS-1:0] init_request_q;
  logic [STATE_BITS-1:0] init_response_q;
  logic [31:0] rdata_q;

  // writes are registered at the boundary; reads are answered in the next cycle, so they are not
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= cfg_valid && cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid && cfg_write) begin
      write_addr_q <= cfg_addr;
      write_low_q <= cfg_wdata[13:0];
      write_high_q <= cfg_wdata[SIG_REQ_SIG +: 5];
    end
  end

  // entry packing: required, id, needs_request, response, enable
  assign write_entry = {write_high_q, write_low_q[SIG_ID +: 6], write_low_q[SIG_NEEDS_REQUEST],
                        write_low_q[SIG_RESPONSE], write_low_q[SIG_ENABLE]};

  // signature table
  for (genvar n = 0; n < ENTRIES; n++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    pse_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (write_q && write_addr_q == 7'(n))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= write_entry;
      end
    end

    assign entry_data[n] = entry_q;
  end

  // initial states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_request_q <= '0;
      init_response_q <= '0;
    end else if (write_q && write_addr_q[INIT_ADDRESS]) begin
      init_request_q <= write_low_q[5:0];
      init_response_q <= write_low_q[13:8];
    end
  end

  assign init_request = init_request_q;
  assign init_response = init_response_q;

  // Read port. The address arrives late in the cycle, so every word, the initial states included, has its own
  // decoded select into one AND-OR, and the read register is clock gated rather than given an enable and a reset.
  for (genvar n = 0; n < ENTRIES; n++) begin : g_select
    assign read_select[n] = cfg_addr == 7'(n);
    assign read_word[n] = {11'd0, entry_data[n][13:9], 6'd0, entry_data[n][8:3], 1'b0, entry_data[n][2:0]};
  end

  assign init_select = cfg_addr[INIT_ADDRESS];
  assign init_word = {18'd0, init_response_q, 2'd0, init_request_q};

  always_comb begin
    read_value = init_word & {32{init_select}};
    for (int n = 0; n < ENTRIES; n++) begin
      read_value = read_value | (read_word[n] & {32{read_select[n]}});
    end
  end

  pse_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(cfg_valid && !cfg_write),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= read_value;
  end

  assign cfg_rdata = rdata_q;

  // pipeline lookup
  assign found_entry = entry_data[lookup_state];
  assign lookup_enable = found_entry[0];
  assign lookup_response = found_entry[1];
  assign lookup_needs = found_entry[2];
  assign lookup_id = found_entry[8:3];
  assign lookup_required = found_entry[13:9];

endmodule
