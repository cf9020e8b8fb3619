// Core side of the PRP list read slave, which splits each read into beats and reads them from the pool.
module prp_beat_engine (
  input  logic         clk,                 // core_clk
  input  logic         rst,
  input  logic         scan_en,
  input  logic         open,                // low: no read taken, work under way dropped
  input  logic [7:0]   epoch,
  input  logic [63:0]  list_busy,

  // READ REQUEST CROSSING HEAD
  input  logic         ar_valid,
  input  logic [33:0]  ar_data,             // {address 20:0, len, size, burst}
  output logic         ar_pop,

  // POOL
  output logic         pool_rd_req,
  output logic [7:0]   pool_rd_addr,
  input  logic         pool_rd_grant,
  input  logic [255:0] pool_rd_data,

  // READ DATA CROSSING
  input  logic [2:0]   r_free,
  output logic         r_push,
  output logic [256:0] r_data               // {error, data}
);

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR  = 2'd1;

  logic        read_valid;
  logic [15:0] read_block;                  // address bits 20:5
  logic [4:0]  read_offset;                 // address bits 4:0
  logic [7:0]  read_left;
  logic        read_last;
  logic [5:0]  read_step;                   // bytes a beat, for the address step
  logic [4:0]  read_mask;                   // keeps the offset bits above the size
  logic        read_fixed;
  logic        read_bad;
  logic        issue_valid;
  logic        issue_ok;
  logic        data_valid;
  logic        data_ok;
  logic        beat_ok;
  logic        issue_move;
  logic        beat_move;
  logic        take;
  logic [5:0]  step;
  logic [5:0]  offset_sum;
  logic [2:0]  in_flight;
  logic        room;
  logic        read_clk;
  logic        read_reload;                 // the read registers take the next request
  logic        read_valid_next;
  logic        read_last_next;

  // CURRENT READ
  // A beat's address is byte 6:0 within list 12:7 of epoch 20:13, and each beat returns the
  // 32-byte block that holds it. WRAP, the reserved burst and sizes above 32 bytes give SLVERR
  // on every beat.
  assign issue_move = issue_valid && (!issue_ok || pool_rd_grant);
  assign beat_move = read_valid && (!issue_valid || issue_move) && room;
  assign take = open && ar_valid && (!read_valid || (beat_move && read_last));
  assign ar_pop = take;

  assign beat_ok = !read_bad && (read_block[15:8] == epoch) && list_busy[read_block[7:2]];

  // An INCR beat moves to the next size-aligned address. Only the offset within the 32-byte
  // block is summed, and its carry steps the block.
  assign step = 6'd1 << ar_data[4:2];
  assign offset_sum = {1'b0, read_offset & read_mask} + read_step;

  // CROSSING ROOM
  // The room for the next beat is registered to keep the synchronized pointer off the address
  // path. It counts the free entries less the beats in the two stages and the beat moving now,
  // so it can only be late to rise.
  assign in_flight = 3'(issue_valid) + 3'(data_valid) + 3'(beat_move);

  always_ff @(posedge clk) begin
    if (rst || !open) begin
      room <= 1'b0;
    end else begin
      room <= (r_free > in_flight);
    end
  end

  // The select of the read registers is kept in a register of its own, equal to a read being
  // over or on its last beat, so that its wide fan-out starts at a flop.
  always_comb begin
    read_valid_next = read_valid;
    if (rst || !open) begin
      read_valid_next = 1'b0;
    end else if (take) begin
      read_valid_next = 1'b1;
    end else if (beat_move && read_last) begin
      read_valid_next = 1'b0;
    end
  end

  always_comb begin
    read_last_next = read_last;
    if (take || beat_move) begin
      read_last_next = read_reload ? (ar_data[12:5] == 8'd0) : (read_left == 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    read_valid <= read_valid_next;
    read_reload <= !read_valid_next || read_last_next;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (take || beat_move),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // The next read is loaded whenever the current one is over or on its last beat. A load without
  // a read behind it is never used. Otherwise the gate opens only for a beat that moves on.
  always_ff @(posedge read_clk) begin
    if (read_reload) begin
      read_block <= ar_data[33:18];
      read_offset <= ar_data[17:13];
      read_left <= ar_data[12:5];
      read_last <= (ar_data[12:5] == 8'd0);
      read_step <= step;
      read_mask <= ~(step[4:0] - 5'd1);
      read_fixed <= (ar_data[1:0] == BURST_FIXED);
      read_bad <= (ar_data[1:0] != BURST_FIXED && ar_data[1:0] != BURST_INCR) || (ar_data[4:2] > 3'd5);
    end else begin
      if (!read_fixed) begin
        read_block <= read_block + 16'(offset_sum[5]);
        read_offset <= offset_sum[4:0];
      end
      read_left <= read_left - 8'd1;
      read_last <= (read_left == 8'd1);
    end
  end

  // ISSUE STAGE
  // The pool request comes from this register, and a beat that fails its checks skips the pool.
  always_ff @(posedge clk) begin
    if (rst || !open) begin
      issue_valid <= 1'b0;
    end else if (beat_move) begin
      issue_valid <= 1'b1;
    end else if (issue_move) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_move) begin
      issue_ok <= beat_ok;
      pool_rd_addr <= read_block[7:0];
    end
  end

  assign pool_rd_req = issue_valid && issue_ok;

  // DATA STAGE
  always_ff @(posedge clk) begin
    if (rst || !open) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= issue_move;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_move) begin
      data_ok <= issue_ok;
    end
  end

  // The data of an SLVERR beat is not read from the pool. The pcie side sends zeros in its place.
  assign r_push = data_valid && open;
  assign r_data = {!data_ok, pool_rd_data};

endmodule
