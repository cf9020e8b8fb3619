// PRP list pool in four 256x64 SRAMs, written by the PRP builder and read by the list read slave.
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
  logic [3:0]   write_mask;
  logic [255:0] write_data;
  logic         data_clk;

  // WRITE STAGE
  // The write is registered beside the macros and always takes the port in the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pool_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= {pool_wr_list, pool_wr_row};
    write_mask <= pool_wr_mask;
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

  // BANKS
  // Entry e of list L is in bank e mod 4 at row 4L + e div 4, so one row read gives a whole
  // 32-byte beat.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_256x64 u_bank (
      .clk   (clk),
      .ce    (write_valid ? write_mask[bank] : rd_req),
      .we    (write_valid),
      .addr  (write_valid ? write_addr : rd_addr),
      .wdata (write_data[64*bank+:64]),
      .rdata (rd_data[64*bank+:64])
    );
  end

endmodule
