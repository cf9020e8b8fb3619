// Register FIFO between two clock domains with Gray-coded pointers.
module async_fifo #(
  parameter int unsigned WIDTH = 128,
  parameter int unsigned DEPTH = 8
) (
  input  logic                     scan_en,

  // WRITE SIDE
  input  logic                     wr_clk,
  input  logic                     wr_clear,   // pointer clear by the flush
  input  logic                     wr_en,
  input  logic [WIDTH-1:0]         wr_data,
  output logic [$clog2(DEPTH):0]   wr_free,    // as the write side sees it

  // READ SIDE
  input  logic                     rd_clk,
  input  logic                     rd_clear,   // pointer clear by the flush
  input  logic                     rd_pop,
  output logic                     rd_valid,
  output logic [WIDTH-1:0]         rd_data
);

  localparam int unsigned INDEX_BITS = $clog2(DEPTH);
  localparam int unsigned POINTER_BITS = INDEX_BITS + 1;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_pointer_synced;
  logic [WIDTH-1:0]        storage [DEPTH];

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_en && (write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= wr_data;
    end

    assign storage[entry] = entry_data;
  end

  // WRITE POINTER
  // The pointers are cleared only by the flush, never by a domain reset, so that the far side
  // never reads a jump.
  assign write_pointer_next = write_pointer + POINTER_BITS'(wr_en);

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  sync_cell #(.WIDTH(POINTER_BITS)) u_read_sync (
    .clk (wr_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  always_comb begin
    read_pointer_synced[POINTER_BITS-1] = read_gray_synced[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      read_pointer_synced[bit_index] = read_pointer_synced[bit_index+1] ^ read_gray_synced[bit_index];
    end
  end

  assign wr_free = POINTER_BITS'(DEPTH) - (write_pointer - read_pointer_synced);

  // READ POINTER
  assign read_pointer_next = read_pointer + POINTER_BITS'(rd_pop);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  sync_cell #(.WIDTH(POINTER_BITS)) u_write_sync (
    .clk (rd_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign rd_valid = (read_gray != write_gray_synced);
  assign rd_data = storage[read_pointer[INDEX_BITS-1:0]];

endmodule
