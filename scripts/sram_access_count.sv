// Access counter bound into every SRAM model, for the workload's count of reads and writes.
module sram_access_counter (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  longint reads;
  longint writes;

  initial begin
    reads = 0;
    writes = 0;
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      writes <= writes + 1;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      reads <= reads + 1;
    end
  end

  final begin
    $display("sram_access %m reads %0d writes %0d", reads, writes);
  end

endmodule

bind fakeram_256x64 sram_access_counter u_access_count (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_256x256 sram_access_counter u_access_count (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram_256x128 sram_access_counter u_access_count (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_64x256 sram_access_counter u_access_count (.clk(clk), .ce_in(ce_in), .we_in(we_in));
