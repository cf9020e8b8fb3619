// Two-level find-first search over a free vector.
module free_search #(
  parameter int unsigned GROUP_BITS  = 4,
  parameter int unsigned SELECT_BITS = 4
) (
  input  logic [(1 << (GROUP_BITS + SELECT_BITS)) - 1:0] free,
  output logic                                           found,
  output logic [GROUP_BITS + SELECT_BITS - 1:0]          index
);

  localparam int unsigned GROUP  = 1 << GROUP_BITS;
  localparam int unsigned GROUPS = 1 << SELECT_BITS;

  // FIRST FREE BIT OF EACH GROUP
  logic [GROUPS-1:0]                 group_any;
  logic [GROUPS-1:0][GROUP_BITS-1:0] group_first;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [GROUP-1:0] bits;
    logic [GROUP-1:0] below;
    logic [GROUP-1:0] first;

    assign bits = free[g*GROUP +: GROUP];

    assign below[0] = 1'b0;

    for (genvar i = 1; i < GROUP; i++) begin : prefix
      assign below[i] = |bits[i-1:0];
    end

    assign first = bits & ~below;
    assign group_any[g] = |bits;

    always_comb begin
      group_first[g] = '0;
      for (int i = 0; i < GROUP; i++) begin
        if (first[i]) begin
          group_first[g] = group_first[g] | GROUP_BITS'(i);
        end
      end
    end
  end

  // FIRST GROUP WITH A FREE BIT
  logic [GROUPS-1:0] group_below;
  logic [GROUPS-1:0] group_select;

  assign group_below[0] = 1'b0;

  for (genvar g = 1; g < GROUPS; g++) begin : prefix
    assign group_below[g] = |group_any[g-1:0];
  end

  assign group_select = group_any & ~group_below;
  assign found = |group_any;

  always_comb begin
    index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_select[g]) begin
        index = index | {SELECT_BITS'(g), group_first[g]};
      end
    end
  end

endmodule
