// Completion entry crossing from pcie_clk to core_clk with the core-side read register.
module cqe_crossing (
  input  logic         scan_en,

  // PCIE SIDE
  input  logic         pcie_clk,
  input  logic         pcie_rst,
  input  logic         pcie_open,
  input  logic         pcie_clear,
  input  logic [127:0] cqe_tdata,
  input  logic         cqe_tvalid,
  output logic         cqe_tready,

  // CORE SIDE
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_open,
  input  logic         core_clear,
  output logic         cqe_valid,
  output logic [127:0] cqe_data,
  input  logic         cqe_pop
);

  logic         push;
  logic [3:0]   free;
  logic         head_valid;
  logic [127:0] head_data;
  logic         load;
  logic         data_clk;

  // The storage takes the pins at the edge that accepts the entry, and the Gray write pointer
  // moves at the same edge. The entry then reaches the read register at the third core_clk edge.
  assign push = cqe_tvalid && cqe_tready;

  async_fifo #(
    .WIDTH (128),
    .DEPTH (8)
  ) u_fifo (
    .scan_en  (scan_en),
    .wr_clk   (pcie_clk),
    .wr_clear (pcie_clear),
    .wr_en    (push),
    .wr_data  (cqe_tdata),
    .wr_free  (free),
    .rd_clk   (core_clk),
    .rd_clear (core_clear),
    .rd_pop   (load),
    .rd_valid (head_valid),
    .rd_data  (head_data)
  );

  // ROOM FOR THE NEXT ENTRY
  always_ff @(posedge pcie_clk) begin
    if (pcie_rst) begin
      cqe_tready <= 1'b0;
    end else begin
      cqe_tready <= pcie_open && ((free > 4'd1) || ((free == 4'd1) && !push));
    end
  end

  // READ REGISTER
  assign load = core_open && head_valid && (!cqe_valid || cqe_pop);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cqe_valid <= 1'b0;
    end else if (load) begin
      cqe_valid <= 1'b1;
    end else if (cqe_pop) begin
      cqe_valid <= 1'b0;
    end
  end

  clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cqe_data <= head_data;
  end

endmodule
