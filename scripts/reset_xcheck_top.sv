`timescale 1ns/1ps

module reset_xcheck_top;

  import pse_pkg::*;

  localparam real RESET_NS = 40.0;
  localparam real WINDOW_NS = 1000.0;
  localparam int OUTPUTS = 5;

  logic clk;
  logic rst_n;
  logic apb_pclk;
  logic apb_presetn;
  logic ing_tready;
  logic egr_tvalid;
  logic [VERDICT_BITS-1:0] egr_tdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  pse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing_tvalid(1'b0),
    .ing_tready(ing_tready),
    .ing_tdata('0),
    .ing_tkeep('0),
    .ing_tlast(1'b0),
    .ing_tuser('0),
    .egr_tvalid(egr_tvalid),
    .egr_tready(1'b1),
    .egr_tdata(egr_tdata),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_pstrb('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks run from time 0, apb_pclk at an unrelated phase
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #3.3;
    forever #5 apb_pclk = ~apb_pclk;
  end

  initial begin
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
  end

  string names [OUTPUTS] = '{"ing_tready", "egr_tvalid", "apb_pready", "apb_pslverr", "scan_out"};
  real first_unknown [OUTPUTS];
  int unknown_samples [OUTPUTS];
  logic [63:0] last_value [OUTPUTS];
  int samples;

  // handshake outputs during reset
  localparam int HANDSHAKES = 2;
  string handshake_names [HANDSHAKES] = '{"ing_tready", "egr_tvalid"};
  real first_open [HANDSHAKES];
  int open_samples [HANDSHAKES];
  int reset_samples;

  task automatic sample(int index, logic [63:0] value);
    last_value[index] = value;
    if ($isunknown(value)) begin
      if (unknown_samples[index] == 0)
        first_unknown[index] = $realtime;
      unknown_samples[index]++;
    end
  endtask

  // Both handshake outputs must be 0 from the first clk edge while rst_n is low, so that no power-up
  // value can pass a transfer before the reset stages reach the ports.
  task automatic sample_reset(int index, logic value);
    if (value !== 1'b0) begin
      if (open_samples[index] == 0)
        first_open[index] = $realtime;
      open_samples[index]++;
    end
  endtask

  initial begin
    reset_samples = 0;
    for (int index = 0; index < HANDSHAKES; index++)
      open_samples[index] = 0;
    @(posedge clk);
    while ($realtime < RESET_NS - 1.0) begin
      @(negedge clk);
      sample_reset(0, ing_tready);
      sample_reset(1, egr_tvalid);
      reset_samples++;
    end
  end

  initial begin
    samples = 0;
    for (int index = 0; index < OUTPUTS; index++)
      unknown_samples[index] = 0;
    #(RESET_NS);
    repeat ($rtoi(WINDOW_NS)) begin
      @(negedge clk);
      sample(0, 64'(ing_tready));
      sample(1, 64'(egr_tvalid));
      sample(2, 64'(apb_pready));
      sample(3, 64'(apb_pslverr));
      sample(4, 64'(scan_out));
      samples++;
    end
    report();
    $finish;
  end

  task automatic report();
    int failures = 0;
    foreach (handshake_names[index]) begin
      if (open_samples[index] != 0) begin
        $display("reset_xcheck: %0s not 0 in reset from %0.1f ns, in %0d of %0d samples", handshake_names[index],
                 first_open[index], open_samples[index], reset_samples);
        failures++;
      end else begin
        $display("reset_xcheck: %0s 0 in all %0d samples in reset", handshake_names[index], reset_samples);
      end
    end
    foreach (names[index]) begin
      if (unknown_samples[index] != 0) begin
        $display("reset_xcheck: %0s unknown from %0.1f ns, in %0d of %0d samples", names[index],
                 first_unknown[index], unknown_samples[index], samples);
        failures++;
      end else begin
        $display("reset_xcheck: %0s defined in all %0d samples, last 'h%0h", names[index], samples,
                 last_value[index]);
      end
    end
    if (failures == 0)
      $display("reset_xcheck: PASS, %0d handshake outputs 0 in reset, %0d control outputs defined from %0.0f to %0.0f ns",
               HANDSHAKES, OUTPUTS, RESET_NS, RESET_NS + WINDOW_NS);
    else
      $display("reset_xcheck: FAIL, %0d control outputs unknown after reset or open in reset", failures);
  endtask

endmodule
