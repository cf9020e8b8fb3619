// Chain parser: two chain buffer slots filled one beat a cycle, with the checks and page entries.
module chain_parser
  import vblk_xlat_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // HEAD BEAT FROM INGRESS
  input  logic                  beat_valid,
  output logic                  beat_take,
  input  logic [255:0]          beat_data,
  input  logic                  beat_first,
  input  logic                  beat_last,
  input  logic [1:0]            beat_kind,
  input  logic [4:0]            beat_queue,
  input  logic [15:0]           beat_head,
  input  logic [1:0]            beat_type,
  input  logic                  beat_length16,
  input  logic                  beat_length_zero,
  input  logic                  beat_length_over,
  input  logic                  beat_write,
  input  logic                  beat_indirect,
  input  logic                  beat_address_odd,
  input  logic                  beat_start_off,
  input  logic                  beat_end_off,
  input  logic [5:0]            beat_pages,

  // COMPLETE SLOTS
  output logic [1:0]            slot_complete,      // complete and not yet fetched
  input  logic [1:0]            slot_fetch,
  output logic [1:0][1:0]       slot_kind,
  output logic [1:0][4:0]       slot_queue,
  output logic [1:0][15:0]      slot_head,
  output logic [1:0][4:0]       slot_count,         // descriptors held
  output logic [1:0][7:0]       slot_total,         // descriptors in the chain, 255 when more
  output logic [1:0][5:0]       slot_flags,         // bit r-1 set: check r failed
  output logic [1:0][1:0]       slot_type,          // 0 read, 1 write, 2 flush, 3 unsupported
  output logic [1:0][16:0]      slot_length,        // data bytes
  output logic [1:0][5:0]       slot_pages,         // page entries, 63 when more
  output logic [1:0][63:0]      slot_status,        // address of the last descriptor
  output logic [1:0][127:0]     slot_header,        // bits 255:128 of the first beat
  output logic [1:0][127:0]     slot_first,         // bits 127:0 of the first beat
  output logic [1:0][63:0]      slot_data_address,  // address of the second descriptor
  output logic [1:0][51:0]      slot_entry1,        // page entry 1
  input  logic [1:0]            slot_release,

  // PAGE ENTRIES FOR THE PRP BUILDER
  input  logic                  entry_slot,
  input  logic [1:0]            entry_row,          // page entries 4*row+1 to 4*row+4
  output logic [3:0][51:0]      entry_data,

  // PUNT READ
  input  logic                  punt_slot,
  input  logic [4:0]            punt_rd_index,
  output logic [127:0]          punt_rd_desc,
  output logic [127:0]          punt_rd_header
);

  typedef struct packed {
    logic [1:0]  kind;
    logic [4:0]  virtqueue;
    logic [15:0] head;
    logic [4:0]  count;
    logic [7:0]  total;
    logic [5:0]  flags;
    logic [1:0]  request;
    logic [16:0] length;
    logic [5:0]  pages;
    logic [63:0] status;
  } meta_t;

  // PACKET STATE
  logic        fill_slot;
  logic [7:0]  index;
  logic [1:0]  packet_kind;
  logic [1:0]  packet_type;
  logic [4:0]  packet_queue;
  logic [15:0] packet_head;
  logic [16:0] data_length;
  logic        data_over;
  logic [5:0]  page_count;
  logic [5:0]  packet_flags;
  logic        end_pending;
  logic [1:0]  slot_busy;

  assign beat_take = beat_valid && (!beat_first || !slot_busy[fill_slot]);

  // BEAT CLASS
  logic [1:0]  kind_now;
  logic [1:0]  type_now;
  logic        is_data;
  logic        is_status;
  logic        is_read;
  logic        is_write;
  logic        is_flush;
  logic        is_chain;

  assign kind_now = beat_first ? beat_kind : packet_kind;
  assign type_now = beat_first ? beat_type : packet_type;
  assign is_data = !beat_first && !beat_last;
  assign is_status = !beat_first && beat_last;
  assign is_read = type_now == 2'd0;
  assign is_write = type_now == 2'd1;
  assign is_flush = type_now == 2'd2;
  assign is_chain = kind_now == KIND_CHAIN;

  // LENGTH AND PAGES
  logic [17:0] length_sum;
  logic [16:0] length_next;
  logic        over_next;
  logic [6:0]  pages_sum;
  logic [5:0]  pages_next;

  assign length_sum = 18'(data_length) + 18'(beat_data[80:64]);
  assign pages_sum = 7'(page_count) + 7'(beat_pages);

  always_comb begin
    if (beat_first) begin
      length_next = '0;
      over_next = 1'b0;
      pages_next = '0;
    end else if (is_data) begin
      length_next = length_sum[16:0];
      over_next = data_over || beat_length_over || length_sum > 18'd65536;
      pages_next = pages_sum[6] ? 6'd63 : pages_sum[5:0];
    end else begin
      length_next = data_length;
      over_next = data_over;
      pages_next = page_count;
    end
  end

  // CHECKS
  logic [5:0] beat_flags;
  logic [5:0] flags_next;

  assign beat_flags[0] = beat_first && type_now == 2'd3;
  assign beat_flags[1] = beat_first && (!beat_length16 || beat_write || beat_last);
  assign beat_flags[2] = is_status && (beat_length_zero || !beat_write);
  assign beat_flags[3] = beat_indirect
                      || (is_data && ((is_read && !beat_write) || (is_write && beat_write) || is_flush))
                      || (is_status && index == 8'd1 && (is_read || is_write));
  assign beat_flags[4] = index >= 8'(SLOT_DESCS) || (!beat_first && data_over);
  assign beat_flags[5] = is_data && (beat_length_zero || beat_address_odd || (index >= 8'd2 && (beat_start_off || end_pending)));
  assign flags_next = beat_first ? beat_flags : (packet_flags | beat_flags);

  // SLOT RECORD
  meta_t record;

  always_comb begin
    record.kind = (!beat_first && !is_chain) ? KIND_RESERVED : kind_now;
    record.virtqueue = beat_first ? beat_queue : packet_queue;
    record.head = beat_first ? beat_head : packet_head;
    record.count = index >= 8'(SLOT_DESCS - 1) ? 5'(SLOT_DESCS) : index[4:0] + 5'd1;
    record.total = index == 8'd255 ? 8'd255 : index + 8'd1;
    record.flags = flags_next;
    record.request = type_now;
    record.length = data_length;
    record.pages = page_count;
    record.status = beat_data[63:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_slot <= 1'b0;
      index <= '0;
    end else if (beat_take) begin
      if (beat_last) begin
        fill_slot <= !fill_slot;
        index <= '0;
      end else if (index != 8'd255) begin
        index <= index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      packet_kind <= kind_now;
      packet_type <= type_now;
      packet_queue <= record.virtqueue;
      packet_head <= record.head;
      data_length <= length_next;
      data_over <= over_next;
      page_count <= pages_next;
      packet_flags <= flags_next;
      end_pending <= beat_end_off;
    end
  end

  // PAGE ENTRY VALUES
  // Entry k of a descriptor that starts at entry first is its page plus k - first. The sum of the
  // low four page bits and that offset carries at most once, so one increment serves all entries.
  logic [47:0]             page_high;
  logic [47:0]             page_high_next;
  logic [3:0]              page_low;
  logic [LIST_SIZE-1:0]    entry_hit;
  logic [LIST_SIZE-1:0][51:0] entry_value;

  assign page_high = beat_data[63:16];
  assign page_low = beat_data[15:12];
  assign page_high_next = page_high + 48'd1;

  for (genvar k = 1; k <= LIST_SIZE; k++) begin : value
    logic [4:0] offset;
    logic [4:0] low_sum;

    assign offset = 5'(k) - page_count[4:0];
    assign low_sum = {1'b0, page_low} + offset;
    assign entry_hit[k-1] = is_chain && is_data && 6'(k) >= page_count && 7'(k) < pages_sum;
    assign entry_value[k-1] = {low_sum[4] ? page_high_next : page_high, low_sum[3:0]};
  end

  // SLOTS
  logic [127:0] row [2][SLOT_DESCS];
  logic [127:0] header [2];
  logic [51:0]  entry [2][LIST_SIZE];
  meta_t        meta [2];

  for (genvar s = 0; s < 2; s++) begin : slot
    logic take_here;

    assign take_here = beat_take && fill_slot == 1'(s);

    // DESCRIPTOR ROWS
    for (genvar r = 0; r < SLOT_DESCS; r++) begin : descriptor
      logic row_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (take_here && index == 8'(r)),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      logic [127:0] stored;

      always_ff @(posedge row_clk) begin
        stored <= beat_data[127:0];
      end

      assign row[s][r] = stored;
    end

    // REQUEST HEADER
    logic header_clk;

    clock_gate u_header_gate (
      .clk         (clk),
      .enable      (take_here && beat_first),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    logic [127:0] header_stored;

    always_ff @(posedge header_clk) begin
      header_stored <= beat_data[255:128];
    end

    assign header[s] = header_stored;

    // PAGE ENTRIES 1 TO 16
    for (genvar k = 0; k < LIST_SIZE; k++) begin : page
      logic entry_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (take_here && entry_hit[k]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [51:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= entry_value[k];
      end

      assign entry[s][k] = stored;
    end

    // RECORD
    logic meta_clk;

    clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (take_here && beat_last),
      .test_enable (scan_en),
      .gated_clk   (meta_clk)
    );

    meta_t meta_stored;

    always_ff @(posedge meta_clk) begin
      meta_stored <= record;
    end

    assign meta[s] = meta_stored;

    // OCCUPANCY
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_busy[s] <= 1'b0;
        slot_complete[s] <= 1'b0;
      end else if (slot_release[s]) begin
        slot_busy[s] <= 1'b0;
        slot_complete[s] <= 1'b0;
      end else if (take_here) begin
        slot_busy[s] <= 1'b1;
        slot_complete[s] <= beat_last;
      end else if (slot_fetch[s]) begin
        slot_complete[s] <= 1'b0;
      end
    end

    assign slot_kind[s] = meta[s].kind;
    assign slot_queue[s] = meta[s].virtqueue;
    assign slot_head[s] = meta[s].head;
    assign slot_count[s] = meta[s].count;
    assign slot_total[s] = meta[s].total;
    assign slot_flags[s] = meta[s].flags;
    assign slot_type[s] = meta[s].request;
    assign slot_length[s] = meta[s].length;
    assign slot_pages[s] = meta[s].pages;
    assign slot_status[s] = meta[s].status;
    assign slot_header[s] = header[s];
    assign slot_first[s] = row[s][0];
    assign slot_data_address[s] = row[s][1][63:0];
    assign slot_entry1[s] = entry[s][0];
  end

  // PAGE ENTRY READ
  for (genvar i = 0; i < 4; i++) begin : lane
    always_comb begin
      entry_data[i] = '0;
      for (int r = 0; r < 4; r++) begin
        if (entry_row == 2'(r)) begin
          entry_data[i] = entry[entry_slot][4*r + i];
        end
      end
    end
  end

  // PUNT READ
  logic [1:0][127:0] punt_desc;

  for (genvar s = 0; s < 2; s++) begin : punt
    always_comb begin
      punt_desc[s] = '0;
      for (int r = 0; r < SLOT_DESCS; r++) begin
        if (punt_rd_index == 5'(r)) begin
          punt_desc[s] = row[s][r];
        end
      end
    end
  end

  assign punt_rd_desc = punt_desc[punt_slot];
  assign punt_rd_header = header[punt_slot];

endmodule
