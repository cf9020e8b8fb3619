// AXI4 read slave over the PRP pool, with its read request and read data crossings.
module prp_read_slave (
  input  logic         scan_en,

  // PCIE SIDE
  input  logic         pcie_clk,
  input  logic         pcie_rst,
  input  logic         pcie_open,
  input  logic         pcie_clear,
  output logic         pcie_drained,
  input  logic [20:0]  prp_araddr,
  input  logic [7:0]   prp_arlen,
  input  logic [2:0]   prp_arsize,
  input  logic [1:0]   prp_arburst,
  input  logic [7:0]   prp_arid,
  input  logic         prp_arvalid,
  output logic         prp_arready,
  output logic [255:0] prp_rdata,
  output logic [1:0]   prp_rresp,
  output logic         prp_rlast,
  output logic [7:0]   prp_rid,
  output logic         prp_rvalid,
  input  logic         prp_rready,

  // CORE SIDE
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_open,
  input  logic         core_clear,
  input  logic [7:0]   epoch,
  input  logic [63:0]  list_busy,
  output logic         pool_rd_req,
  output logic [7:0]   pool_rd_addr,
  input  logic         pool_rd_grant,
  input  logic [255:0] pool_rd_data
);

  logic         ar_push;
  logic [33:0]  ar_wdata;
  logic         ar_valid;
  logic [33:0]  ar_rdata;
  logic         ar_pop;
  logic [3:0]   ar_free;
  logic         r_push;
  logic [256:0] r_wdata;
  logic [2:0]   r_free;
  logic         r_valid;
  logic [256:0] r_rdata;
  logic         r_pop;

  // PCIE SIDE
  prp_read_port u_port (
    .clk         (pcie_clk),
    .rst         (pcie_rst),
    .scan_en     (scan_en),
    .open        (pcie_open),
    .drained     (pcie_drained),
    .prp_araddr  (prp_araddr),
    .prp_arlen   (prp_arlen),
    .prp_arsize  (prp_arsize),
    .prp_arburst (prp_arburst),
    .prp_arid    (prp_arid),
    .prp_arvalid (prp_arvalid),
    .prp_arready (prp_arready),
    .ar_push     (ar_push),
    .ar_data     (ar_wdata),
    .r_valid     (r_valid),
    .r_data      (r_rdata),
    .r_pop       (r_pop),
    .prp_rdata   (prp_rdata),
    .prp_rresp   (prp_rresp),
    .prp_rlast   (prp_rlast),
    .prp_rid     (prp_rid),
    .prp_rvalid  (prp_rvalid),
    .prp_rready  (prp_rready)
  );

  // READ REQUEST CROSSING
  async_fifo #(
    .WIDTH (34),
    .DEPTH (8)
  ) u_request_crossing (
    .scan_en  (scan_en),
    .wr_clk   (pcie_clk),
    .wr_clear (pcie_clear),
    .wr_en    (ar_push),
    .wr_data  (ar_wdata),
    .wr_free  (ar_free),
    .rd_clk   (core_clk),
    .rd_clear (core_clear),
    .rd_pop   (ar_pop),
    .rd_valid (ar_valid),
    .rd_data  (ar_rdata)
  );

  // CORE SIDE
  prp_beat_engine u_beats (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .open          (core_open),
    .epoch         (epoch),
    .list_busy     (list_busy),
    .ar_valid      (ar_valid),
    .ar_data       (ar_rdata),
    .ar_pop        (ar_pop),
    .pool_rd_req   (pool_rd_req),
    .pool_rd_addr  (pool_rd_addr),
    .pool_rd_grant (pool_rd_grant),
    .pool_rd_data  (pool_rd_data),
    .r_free        (r_free),
    .r_push        (r_push),
    .r_data        (r_wdata)
  );

  // READ DATA CROSSING
  async_fifo #(
    .WIDTH (257),
    .DEPTH (4)
  ) u_data_crossing (
    .scan_en  (scan_en),
    .wr_clk   (core_clk),
    .wr_clear (core_clear),
    .wr_en    (r_push),
    .wr_data  (r_wdata),
    .wr_free  (r_free),
    .rd_clk   (pcie_clk),
    .rd_clear (pcie_clear),
    .rd_pop   (r_pop),
    .rd_valid (r_valid),
    .rd_data  (r_rdata)
  );

  // The tracking limit of eight keeps the request crossing from filling.
  always_ff @(posedge pcie_clk) begin
    if (ar_push) begin
      assert (ar_free != 4'd0);
    end
  end

endmodule
