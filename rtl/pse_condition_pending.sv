module pse_condition_pending
  import pse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  input  logic [FLOW_BITS-1:0] lookup_flow,
  output logic lookup_hit,
  output logic [5:0] lookup_index,
  input  logic release_entry,

  output logic full,
  output logic [5:0] free_index,
  input  logic tag_write,
  input  logic [FLOW_BITS-1:0] tag_flow,
  input  logic insert,

  output logic any_valid
);

  logic [PENDING_ENTRIES-1:0] valid_q;
  logic [FLOW_BITS-1:0] tag_q [PENDING_ENTRIES];
  logic [PENDING_ENTRIES-1:0] hit;
  logic [PENDING_ENTRIES-1:0] free_bits;
  logic free_found;

  // entries of the flow in the decide stage
  for (genvar e = 0; e < PENDING_ENTRIES; e++) begin : g_hit
    assign hit[e] = valid_q[e] && tag_q[e] == lookup_flow;
  end

  pse_condition_lowest #(
    .WIDTH(PENDING_ENTRIES)
  ) u_hit (
    .bits(hit),
    .found(lookup_hit),
    .index(lookup_index)
  );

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
        valid_q[lookup_index] <= 1'b0;
      end
    end
  end

  // a tag is written into the free entry whenever a response accept is decided, and counts once valid is set
  always_ff @(posedge clk) begin
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      if (tag_write && free_index == 6'(e)) begin
        tag_q[e] <= tag_flow;
      end
    end
  end

endmodule
