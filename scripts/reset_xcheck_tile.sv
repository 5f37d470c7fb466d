`timescale 1ns/1ps

module reset_xcheck_tile;

  import pse_pkg::*;

  localparam real RESET_NS = 40.0;
  localparam real WINDOW_NS = 1000.0;
  localparam int OUTPUTS = 5;

  logic clk;
  logic rst_n;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  logic [LANES_PER_TILE-1:0] seg_credit;
  logic evt_valid;
  logic [EVENT_BITS-1:0] evt_data;
  logic tbl_rvalid;
  logic [31:0] tbl_rdata;
  logic cfg_idle;

  pse_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_index(2'd3),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .seg_bus('0),
    .seg_credit(seg_credit),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .evt_credit(1'b0),
    .tbl_bus('0),
    .tbl_rvalid(tbl_rvalid),
    .tbl_rdata(tbl_rdata),
    .cfg_idle(cfg_idle)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  end

  string names [OUTPUTS] = '{"seg_credit", "evt_valid", "tbl_rvalid", "cfg_idle", "scan_out"};
  real first_unknown [OUTPUTS];
  int unknown_samples [OUTPUTS];
  logic [63:0] last_value [OUTPUTS];
  int samples;

  task automatic sample(int index, logic [63:0] value);
    last_value[index] = value;
    if ($isunknown(value)) begin
      if (unknown_samples[index] == 0)
        first_unknown[index] = $realtime;
      unknown_samples[index]++;
    end
  endtask

  initial begin
    samples = 0;
    for (int index = 0; index < OUTPUTS; index++)
      unknown_samples[index] = 0;
    #(RESET_NS);
    repeat ($rtoi(WINDOW_NS)) begin
      @(negedge clk);
      sample(0, 64'(seg_credit));
      sample(1, 64'(evt_valid));
      sample(2, 64'(tbl_rvalid));
      sample(3, 64'(cfg_idle));
      sample(4, 64'(scan_out));
      samples++;
    end
    report();
    $finish;
  end

  task automatic report();
    int failures = 0;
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
      $display("reset_xcheck: PASS, %0d control outputs defined from %0.0f to %0.0f ns", OUTPUTS, RESET_NS,
               RESET_NS + WINDOW_NS);
    else
      $display("reset_xcheck: FAIL, %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
  endtask

endmodule
