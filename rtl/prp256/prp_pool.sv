// PRP list pool in one 256x256 SRAM, written by the PRP builder and read by the list read slave.
// The PRP pool derivative reads this file in place of rtl/prp_pool.sv, with the same ports.
module prp_pool (
  input  logic         clk,                 // core_clk
  input  logic         rst,
  input  logic         scan_en,

  // WRITES FROM THE PRP BUILDER
  input  logic         pool_wr_en,
  input  logic [5:0]   pool_wr_list,
  input  logic [1:0]   pool_wr_row,
  input  logic [3:0]   pool_wr_mask,
  input  logic [255:0] pool_wr_data,

  // ROW READS FOR THE READ SLAVE
  input  logic         rd_req,              // from a register, held until granted
  input  logic [7:0]   rd_addr,             // {list, row}
  output logic         rd_grant,
  output logic [255:0] rd_data              // in the cycle after the grant
);

  logic         write_valid;
  logic [7:0]   write_addr;
  logic         write_row;
  logic [255:0] write_data;
  logic         data_clk;

  // WRITE STAGE
  // The write is registered beside the macro and always takes the port in the next cycle, as in
  // the four-bank pool.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pool_wr_en;
    end
  end

  // The macro has no bit write, so a row write writes all four entries of the row. Entries past
  // the list's count then hold whatever the builder's lanes held, which the read side never
  // returns as list data. A row with no entry of the list (no mask bit set) is not written.
  always_ff @(posedge clk) begin
    write_addr <= {pool_wr_list, pool_wr_row};
    write_row <= |pool_wr_mask;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pool_wr_en),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= pool_wr_data;
  end

  assign rd_grant = rd_req && !write_valid;

  // A list's rows are written once each, in order and in consecutive cycles, so a row write never
  // has to keep the lanes of an earlier write to the same row.
  always_ff @(posedge clk) begin
    if (!rst && pool_wr_en && pool_wr_row != 2'd0) begin
      assert (write_valid && write_addr == {pool_wr_list, pool_wr_row - 2'd1});
    end
  end

  // MACRO
  // Entry e of list L is in lane e mod 4 of row 4L + e div 4, so one row read gives a whole
  // 32-byte beat, as in the four banks.
  sram_256x256 u_pool (
    .clk   (clk),
    .ce    (write_valid ? write_row : rd_req),
    .we    (write_valid),
    .addr  (write_valid ? write_addr : rd_addr),
    .wdata (write_data),
    .rdata (rd_data)
  );

endmodule
