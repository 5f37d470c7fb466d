`timescale 1ns/1ps

module reset_xcheck_condition;

  import pse_pkg::*;

  localparam real RESET_NS = 40.0;
  localparam real WINDOW_NS = 1000.0;
  localparam int OUTPUTS = 9;

  logic clk;
  logic rst_n;
  logic [COND_SCAN_CHAINS-1:0] scan_out;
  logic [TILES-1:0] evt_credit;
  logic fch_credit;
  logic rep_valid;
  logic [SLOT_BITS-1:0] rep_slot;
  logic [STATE_BITS-1:0] rep_state;
  logic rep_wait;
  logic rep_done_valid;
  logic [SLOT_BITS-1:0] rep_done_slot;
  logic rep_done_clear;
  logic vrd_valid;
  logic [VERDICT_BITS-1:0] vrd_data;
  logic [31:0] cfg_rdata;
  logic cfg_clearing;
  logic cfg_idle;
  logic [2:0] cfg_count;

  pse_condition dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .evt_valid('0),
    .evt_data('0),
    .evt_credit(evt_credit),
    .fch_valid(1'b0),
    .fch_op(1'b0),
    .fch_flow('0),
    .fch_dir(1'b0),
    .fch_seq('0),
    .fch_slot('0),
    .fch_credit(fch_credit),
    .rep_valid(rep_valid),
    .rep_slot(rep_slot),
    .rep_state(rep_state),
    .rep_wait(rep_wait),
    .rep_done_valid(rep_done_valid),
    .rep_done_slot(rep_done_slot),
    .rep_done_clear(rep_done_clear),
    .vrd_valid(vrd_valid),
    .vrd_data(vrd_data),
    .vrd_ready(1'b1),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_rdata(cfg_rdata),
    .cfg_clear_all(1'b0),
    .cfg_clearing(cfg_clearing),
    .cfg_idle(cfg_idle),
    .cfg_count(cfg_count)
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

  string names [OUTPUTS] = '{"evt_credit", "fch_credit", "rep_valid", "rep_done_valid", "vrd_valid",
                             "cfg_clearing", "cfg_idle", "cfg_count", "scan_out"};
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
      sample(0, 64'(evt_credit));
      sample(1, 64'(fch_credit));
      sample(2, 64'(rep_valid));
      sample(3, 64'(rep_done_valid));
      sample(4, 64'(vrd_valid));
      sample(5, 64'(cfg_clearing));
      sample(6, 64'(cfg_idle));
      sample(7, 64'(cfg_count));
      sample(8, 64'(scan_out));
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
