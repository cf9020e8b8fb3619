// Context memory, one word per tag, with the completion read ahead of the translator write.
module context_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // READ FROM THE COMPLETION PIPELINE
  input  logic         rd_en,
  input  logic [7:0]   rd_tag,
  output logic [127:0] rd_data,

  // WRITE FROM THE TRANSLATOR
  input  logic         wr_en,
  input  logic [7:0]   wr_tag,
  input  logic [127:0] wr_data
);

  // MACRO
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_rdata;

  assign macro_ce = rd_en | wr_en;
  assign macro_we = wr_en & ~rd_en;
  assign macro_addr = rd_en ? rd_tag : wr_tag;

  sram_256x128 u_memory (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (wr_data),
    .rdata (macro_rdata)
  );

  // READ DATA REGISTER
  logic read_pending;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_en;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= macro_rdata;
  end

endmodule
