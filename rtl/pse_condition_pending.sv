module pse_condition_pending
  import pse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  input  logic [FLOW_BITS-1:0] lookup_flow,
  output logic [PENDING_ENTRIES-1:0] lookup_match,
  input  logic release_entry,
  input  logic [5:0] release_index,

  output logic full,
  output logic [5:0] free_index,
  input  logic tag_write,
  input  logic [FLOW_BITS-1:0] tag_flow,
  input  logic insert,

  output logic any_valid
);

  logic [PENDING_ENTRIES-1:0] valid_q;
  logic [FLOW_BITS-1:0] tag_q [PENDING_ENTRIES];
  logic [PENDING_ENTRIES-1:0] free_bits;
  logic free_found;

  // entries of the flow in the read stage
  for (genvar e = 0; e < PENDING_ENTRIES; e++) begin : g_match
    assign lookup_match[e] = valid_q[e] && tag_q[e] == lookup_flow;
  end

  // free entry
  assign free_bits = ~valid_q;

  pse_condition_lowest #(
    .WIDTH(PENDING_ENTRIES)
  ) u_free (
    .bits(free_bits),
    .found(free_found),
    .index(free_index)
  );

  assign full = !free_found;
  assign any_valid = valid_q != '0;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_q <= '0;
    end else begin
      if (insert) begin
        valid_q[free_index] <= 1'b1;
      end
      if (release_entry) begin
        valid_q[release_index] <= 1'b0;
      end
    end
  end

  // The tag goes into every free entry, the one that an insert takes among them, so that its write enable does
  // not wait for the free index. A free entry's tag is never compared.
  always_ff @(posedge clk) begin
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      if (tag_write && !valid_q[e]) begin
        tag_q[e] <= tag_flow;
      end
    end
  end

endmodule
