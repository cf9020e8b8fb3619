// Submission entry buffer in two SQ SRAMs, moved in order through the egress crossing.
module sq_buffer (
  input  logic         scan_en,

  // CORE SIDE
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_open,
  input  logic         core_clear,
  input  logic         sq_valid,
  output logic         sq_ready,
  input  logic [511:0] sq_entry,
  input  logic [15:0]  sq_sqid,

  // PCIE SIDE
  input  logic         pcie_clk,
  input  logic         pcie_rst,
  input  logic         pcie_open,
  input  logic         pcie_clear,
  output logic         entry_started,
  output logic [255:0] sqe_tdata,
  output logic [15:0]  sqe_tuser,
  output logic         sqe_tlast,
  output logic         sqe_tvalid,
  input  logic         sqe_tready
);

  // The SQ number is kept in bits 15:0 of dword 13, which every submission entry leaves zero,
  // so the SRAMs and the crossing hold it without a store of their own.
  localparam int unsigned SQID_LSB = 416;

  logic         accept;
  logic         stage_valid;
  logic [511:0] stage_entry;
  logic         stage_clk;
  logic [6:0]   count;
  logic [5:0]   write_index;
  logic [5:0]   read_index;
  logic         write_now;
  logic         read_now;
  logic         stage_valid_next;
  logic [6:0]   count_next;
  logic         move_valid;
  logic [255:0] low_rdata;
  logic [255:0] high_rdata;
  logic         push;
  logic [2:0]   free;
  logic         head_valid;
  logic [511:0] head_entry;
  logic         head_pop;

  // STAGING REGISTER
  // While the core domain is closed the buffer takes every entry, because the flush that
  // follows empties it and the translator must reach idle first. The ready leaves out a read
  // in the same cycle, which only matters when the buffer is full.
  assign accept = sq_valid && sq_ready;

  clock_gate u_stage_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_entry <= {sq_entry[511:SQID_LSB+16], sq_sqid, sq_entry[SQID_LSB-1:0]};
  end

  // SRAM PORT
  // The staged write takes the port first, and the mover reads in any other cycle.
  assign write_now = stage_valid && (count != 7'd64);
  assign read_now = !write_now && core_open && (count != 7'd0) && (free > 3'(move_valid));
  assign stage_valid_next = accept || (stage_valid && !write_now);
  assign count_next = count + 7'(write_now) - 7'(read_now);

  always_ff @(posedge core_clk) begin
    if (core_rst || core_clear) begin
      stage_valid <= 1'b0;
      count <= '0;
      write_index <= '0;
      read_index <= '0;
      sq_ready <= 1'b0;
    end else begin
      stage_valid <= stage_valid_next;
      count <= count_next;
      write_index <= write_index + 6'(write_now);
      read_index <= read_index + 6'(read_now);
      sq_ready <= !core_open || !stage_valid_next || (count + 7'(write_now) != 7'd64);
    end
  end

  sram_64x256 u_low_bank (
    .clk   (core_clk),
    .ce    (write_now || read_now),
    .we    (write_now),
    .addr  (write_now ? write_index : read_index),
    .wdata (stage_entry[255:0]),
    .rdata (low_rdata)
  );

  sram_64x256 u_high_bank (
    .clk   (core_clk),
    .ce    (write_now || read_now),
    .we    (write_now),
    .addr  (write_now ? write_index : read_index),
    .wdata (stage_entry[511:256]),
    .rdata (high_rdata)
  );

  // MOVER
  // The read data goes straight into the crossing storage in the cycle after the read.
  always_ff @(posedge core_clk) begin
    if (core_rst || core_clear) begin
      move_valid <= 1'b0;
    end else begin
      move_valid <= read_now;
    end
  end

  assign push = move_valid && core_open;

  async_fifo #(
    .WIDTH (512),
    .DEPTH (4)
  ) u_egress (
    .scan_en  (scan_en),
    .wr_clk   (core_clk),
    .wr_clear (core_clear),
    .wr_en    (push),
    .wr_data  ({high_rdata, low_rdata}),
    .wr_free  (free),
    .rd_clk   (pcie_clk),
    .rd_clear (pcie_clear),
    .rd_pop   (head_pop),
    .rd_valid (head_valid),
    .rd_data  (head_entry)
  );

  // PCIE SIDE
  sqe_sender #(
    .SQID_LSB (SQID_LSB)
  ) u_sender (
    .clk           (pcie_clk),
    .rst           (pcie_rst),
    .scan_en       (scan_en),
    .open          (pcie_open),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .head_pop      (head_pop),
    .entry_started (entry_started),
    .sqe_tdata     (sqe_tdata),
    .sqe_tuser     (sqe_tuser),
    .sqe_tlast     (sqe_tlast),
    .sqe_tvalid    (sqe_tvalid),
    .sqe_tready    (sqe_tready)
  );

  // The SQ number field must arrive empty.
  always_ff @(posedge core_clk) begin
    if (!core_rst && accept) begin
      assert (sq_entry[SQID_LSB+15:SQID_LSB] == 16'd0);
    end
  end

endmodule
