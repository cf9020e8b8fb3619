// Directed run of the single-macro PRP pool's write-order assertion.
module pool_order_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         pool_wr_en = 1'b0;
  logic [5:0]   pool_wr_list = '0;
  logic [1:0]   pool_wr_row = '0;
  logic [3:0]   pool_wr_mask = '0;
  logic [255:0] pool_wr_data = '0;
  logic         rd_req = 1'b0;
  logic [7:0]   rd_addr = '0;
  logic         rd_grant;
  logic [255:0] rd_data;

  prp_pool dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .pool_wr_en   (pool_wr_en),
    .pool_wr_list (pool_wr_list),
    .pool_wr_row  (pool_wr_row),
    .pool_wr_mask (pool_wr_mask),
    .pool_wr_data (pool_wr_data),
    .rd_req       (rd_req),
    .rd_addr      (rd_addr),
    .rd_grant     (rd_grant),
    .rd_data      (rd_data)
  );

  always #1 clk = !clk;

  task automatic write_row(input logic [5:0] list, input logic [1:0] row);
    pool_wr_en <= 1'b1;
    pool_wr_list <= list;
    pool_wr_row <= row;
    pool_wr_mask <= 4'b1111;
    pool_wr_data <= {4{58'd0, list}};
    @(posedge clk);
  endtask

  task automatic idle;
    pool_wr_en <= 1'b0;
    @(posedge clk);
  endtask

  // A list of 12 entries is built as the builder builds it, rows 0 to 2 in consecutive cycles. With
  // +fault a second build writes its row 1 again after an idle cycle, which the assertion refuses.
  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    write_row(6'd9, 2'd0);
    write_row(6'd9, 2'd1);
    write_row(6'd9, 2'd2);
    idle();
    write_row(6'd10, 2'd0);
    idle();
    if ($test$plusargs("fault")) begin
      write_row(6'd10, 2'd1);
      idle();
    end
    repeat (3) @(posedge clk);
    $display("POOL ORDER RUN DONE");
    $finish;
  end

endmodule
