// Per-queue table: translator fields written in stream order, used-ring fields owned by completions.
module queue_table #(
  parameter int unsigned NUM_QUEUES = 22
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // TRANSLATOR FIELDS
  input  logic [4:0]  xlat_rd_queue,
  output logic        xlat_rd_enable,
  output logic        xlat_rd_configured,    // a queue operation came since reset
  output logic [2:0]  xlat_rd_shift,
  output logic [15:0] xlat_rd_sqid,
  output logic [31:0] xlat_rd_nsid,
  input  logic        xlat_wr_en,
  input  logic [4:0]  xlat_wr_queue,
  input  logic        xlat_wr_enable,
  input  logic [2:0]  xlat_wr_shift,
  input  logic [15:0] xlat_wr_sqid,
  input  logic [31:0] xlat_wr_nsid,

  // USED-RING FIELDS
  input  logic [4:0]  ring_rd_queue,
  output logic [63:0] ring_rd_base,
  output logic [3:0]  ring_rd_log2,
  output logic [15:0] ring_rd_index,
  input  logic        ring_wr_en,
  input  logic [4:0]  ring_wr_queue,
  input  logic [63:0] ring_wr_base,
  input  logic [3:0]  ring_wr_log2,
  input  logic [15:0] ring_wr_index,
  input  logic        index_wr_en,
  input  logic [4:0]  index_wr_queue,
  input  logic [15:0] index_wr_value
);

  typedef struct packed {
    logic        configured;
    logic        enable;
    logic [2:0]  shift;
    logic [15:0] sqid;
    logic [31:0] nsid;
  } xlat_t;

  typedef struct packed {
    logic [63:0] base;
    logic [3:0]  log2;
  } ring_t;

  xlat_t       xlat  [NUM_QUEUES];
  ring_t       ring  [NUM_QUEUES];
  logic [15:0] index [NUM_QUEUES];

  // ENTRIES
  // Every field clears at reset, so the gates also open during reset.
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : entry
    logic xlat_clk;
    logic ring_clk;
    logic index_clk;
    logic xlat_hit;
    logic ring_hit;
    logic index_hit;

    assign xlat_hit = xlat_wr_en && xlat_wr_queue == 5'(q);
    assign ring_hit = ring_wr_en && ring_wr_queue == 5'(q);
    assign index_hit = index_wr_en && index_wr_queue == 5'(q);

    clock_gate u_xlat_gate (
      .clk         (clk),
      .enable      (xlat_hit || rst),
      .test_enable (scan_en),
      .gated_clk   (xlat_clk)
    );

    clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (ring_hit || rst),
      .test_enable (scan_en),
      .gated_clk   (ring_clk)
    );

    clock_gate u_index_gate (
      .clk         (clk),
      .enable      (ring_hit || index_hit || rst),
      .test_enable (scan_en),
      .gated_clk   (index_clk)
    );

    xlat_t       xlat_stored;
    ring_t       ring_stored;
    logic [15:0] index_stored;

    always_ff @(posedge xlat_clk) begin
      if (rst) begin
        xlat_stored <= '0;
      end else begin
        xlat_stored <= '{configured: 1'b1, enable: xlat_wr_enable, shift: xlat_wr_shift, sqid: xlat_wr_sqid, nsid: xlat_wr_nsid};
      end
    end

    always_ff @(posedge ring_clk) begin
      if (rst) begin
        ring_stored <= '0;
      end else begin
        ring_stored <= '{base: ring_wr_base, log2: ring_wr_log2};
      end
    end

    always_ff @(posedge index_clk) begin
      if (rst) begin
        index_stored <= '0;
      end else if (ring_hit) begin
        index_stored <= ring_wr_index;
      end else begin
        index_stored <= index_wr_value;
      end
    end

    assign xlat[q] = xlat_stored;
    assign ring[q] = ring_stored;
    assign index[q] = index_stored;
  end

  // READ PORTS
  always_comb begin
    xlat_rd_enable = 1'b0;
    xlat_rd_configured = 1'b0;
    xlat_rd_shift = '0;
    xlat_rd_sqid = '0;
    xlat_rd_nsid = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (xlat_rd_queue == 5'(q)) begin
        xlat_rd_enable = xlat[q].enable;
        xlat_rd_configured = xlat[q].configured;
        xlat_rd_shift = xlat[q].shift;
        xlat_rd_sqid = xlat[q].sqid;
        xlat_rd_nsid = xlat[q].nsid;
      end
    end
  end

  always_comb begin
    ring_rd_base = '0;
    ring_rd_log2 = '0;
    ring_rd_index = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (ring_rd_queue == 5'(q)) begin
        ring_rd_base = ring[q].base;
        ring_rd_log2 = ring[q].log2;
        ring_rd_index = index[q];
      end
    end
  end

endmodule
