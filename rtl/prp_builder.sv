// PRP builder: list allocator and the writer of page entries into the pool.
module prp_builder (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // LIST ALLOCATION
  output logic             list_available,   // list_value is free
  output logic [5:0]       list_value,
  input  logic             start,            // grants list_value and starts its build
  input  logic             start_slot,
  input  logic [4:0]       start_count,      // list entries, 2 to 16
  input  logic             list_free_valid,
  input  logic [5:0]       list_free,
  output logic [63:0]      list_busy,
  output logic             building,         // rows of the list still to load

  // PAGE ENTRIES FROM THE CHAIN BUFFER
  output logic             entry_slot,
  output logic [1:0]       entry_row,
  input  logic [3:0][51:0] entry_data,
  output logic [1:0]       slot_release,

  // POOL WRITE
  output logic             pool_wr_en,
  output logic [5:0]       pool_wr_list,
  output logic [1:0]       pool_wr_row,
  output logic [3:0]       pool_wr_mask,
  output logic [255:0]     pool_wr_data
);

  // NEXT BUSY VECTOR
  logic [63:0] grant_mask;
  logic [63:0] free_mask;
  logic [63:0] busy_next;

  always_comb begin
    grant_mask = '0;
    grant_mask[list_value] = start;
  end

  always_comb begin
    free_mask = '0;
    free_mask[list_free] = list_free_valid;
  end

  assign busy_next = (list_busy | grant_mask) & ~free_mask;

  // SEARCH
  logic [63:0] idle;
  logic [63:0] below;
  logic [63:0] first;
  logic [5:0]  search_index;

  assign idle = ~busy_next;

  assign below[0] = 1'b0;

  for (genvar i = 1; i < 64; i++) begin : prefix
    assign below[i] = |idle[i-1:0];
  end

  assign first = idle & ~below;

  always_comb begin
    search_index = '0;
    for (int i = 0; i < 64; i++) begin
      if (first[i]) begin
        search_index = search_index | 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_busy <= '0;
      list_available <= 1'b0;
      list_value <= '0;
    end else begin
      list_busy <= busy_next;
      list_available <= |idle;
      list_value <= search_index;
    end
  end

  // ROW SEQUENCE
  logic       build_slot;
  logic [5:0] build_list;
  logic [1:0] build_row;
  logic [1:0] build_last;
  logic [4:0] build_count;
  logic       loading;
  logic [5:0] current_list;
  logic [1:0] current_last;
  logic [4:0] current_count;
  logic       final_row;

  assign loading = start || building;
  assign entry_slot = start ? start_slot : build_slot;
  assign entry_row = start ? 2'd0 : build_row;
  assign current_list = start ? list_value : build_list;
  assign current_last = start ? 2'((start_count - 5'd1) >> 2) : build_last;
  assign current_count = start ? start_count : build_count;
  assign final_row = entry_row == current_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      building <= 1'b0;
    end else begin
      building <= loading && !final_row;
    end
  end

  always_comb begin
    slot_release = '0;
    slot_release[entry_slot] = loading && final_row;
  end

  // POOL WRITE REGISTERS
  logic       pool_clk;
  logic [3:0] mask;

  for (genvar i = 0; i < 4; i++) begin : lane
    logic [4:0] position;

    assign position = {1'b0, entry_row, 2'(i)};
    assign mask[i] = position < current_count;
  end

  clock_gate u_pool_gate (
    .clk         (clk),
    .enable      (loading),
    .test_enable (scan_en),
    .gated_clk   (pool_clk)
  );

  always_ff @(posedge pool_clk) begin
    build_slot <= entry_slot;
    build_list <= current_list;
    build_row <= entry_row + 2'd1;
    build_last <= current_last;
    build_count <= current_count;
    pool_wr_list <= current_list;
    pool_wr_row <= entry_row;
    pool_wr_mask <= mask;
    for (int i = 0; i < 4; i++) begin
      pool_wr_data[64*i +: 64] <= {entry_data[i], 12'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_wr_en <= 1'b0;
    end else begin
      pool_wr_en <= loading;
    end
  end

endmodule
