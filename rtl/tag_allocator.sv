// Tag allocator with a registered search of the next busy vector.
module tag_allocator (
  input  logic         clk,
  input  logic         rst,

  // GRANT
  output logic         available,         // grant_tag is free
  output logic [7:0]   grant_tag,
  input  logic         grant,

  // FREE
  input  logic         free_valid,
  input  logic [7:0]   free_tag,

  output logic [255:0] busy
);

  // NEXT BUSY VECTOR
  logic [255:0] grant_mask;
  logic [255:0] free_mask;
  logic [255:0] busy_next;

  always_comb begin
    grant_mask = '0;
    grant_mask[grant_tag] = grant;
  end

  always_comb begin
    free_mask = '0;
    free_mask[free_tag] = free_valid;
  end

  assign busy_next = (busy | grant_mask) & ~free_mask;

  // SEARCH
  logic       search_found;
  logic [7:0] search_index;

  free_search #(
    .GROUP_BITS  (4),
    .SELECT_BITS (4)
  ) u_search (
    .free  (~busy_next),
    .found (search_found),
    .index (search_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      available <= 1'b0;
      grant_tag <= '0;
    end else begin
      busy <= busy_next;
      available <= search_found;
      grant_tag <= search_index;
    end
  end

endmodule
