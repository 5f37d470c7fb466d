`timescale 1ns/10ps

module scan_shift_sim_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_CHAINS = 64;

  logic clock;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk(clock),
`ifdef SCAN_APB_CLOCK
    .apb_pclk(clock),
`endif
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [MAX_CHAINS];
  int parity [MAX_CHAINS];
  int checked [MAX_CHAINS];
  int mismatches [MAX_CHAINS];
  int longest;
  int fill_cycles;
  int flush_cycles;
  int total_cycles;
  int failures;

  // 0011 repeated until every chain is full, then zeros, then one 1 per chain at its own cycle, so that a
  // chain of the wrong length or fed from the wrong input shows a mismatch
  function automatic logic pattern(int chain, int cycle);
    if (cycle < fill_cycles)
      return cycle % 4 >= 2;
    return cycle == fill_cycles + flush_cycles + 7 * chain;
  endfunction

  initial begin
    string path;
    int file;
    int index;
    int chain_length;
    int chain_parity;
    int found;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = -1;
    if (!$value$plusargs("expect=%s", path)) begin
      $display("scan_shift_sim: FAIL, no +expect file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift_sim: FAIL, cannot open %0s", path);
      $finish;
    end
    while (!$feof(file)) begin
      found = $fscanf(file, "%d %d %d\n", index, chain_length, chain_parity);
      if (found == 3 && index >= 0 && index < CHAINS) begin
        length[index] = chain_length;
        parity[index] = chain_parity;
      end else if (found > 0) begin
        $display("scan_shift_sim: FAIL, unparsed line in %0s", path);
        $finish;
      end
    end
    $fclose(file);

    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("scan_shift_sim: chain %0d has no expected length", chain);
        failures++;
      end
      if (length[chain] > longest)
        longest = length[chain];
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    fill_cycles = 4 * ((longest + 11) / 4);
    flush_cycles = longest + 4;
    total_cycles = fill_cycles + flush_cycles + 7 * CHAINS + longest + 4;

    clock = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    #5;

    // drive and sample between falling and rising edges; scan_out shows the bit driven a chain length earlier
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          expected = pattern(chain, cycle - length[chain]) ^ parity[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 5)
              $display("scan_shift_sim: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      #3 clock = 1'b1;
      #5 clock = 1'b0;
      #2;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1)
        continue;
      $display("scan_shift_sim: chain %0d length %0d inversions %0s: %0d bits checked, %0d mismatches", chain,
               length[chain], parity[chain] ? "odd" : "even", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0)
        failures++;
    end
    if (failures == 0)
      $display("scan_shift_sim: PASS, %0d chains shifted for %0d cycles", CHAINS, total_cycles);
    else
      $display("scan_shift_sim: FAIL, %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
