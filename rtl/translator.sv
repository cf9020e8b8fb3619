// Translator: applies packets in stream order and turns legal chains into submission entries.
module translator
  import vblk_xlat_pkg::*;
#(
  parameter int unsigned NUM_QUEUES = 22
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // CONTROL
  input  logic              xlat_run,
  input  logic [7:0]        epoch,
  output logic              xlat_idle,

  // COMPLETE SLOTS
  input  logic [1:0]        slot_complete,
  output logic [1:0]        slot_fetch,
  input  logic [1:0][1:0]   slot_kind,
  input  logic [1:0][4:0]   slot_queue,
  input  logic [1:0][15:0]  slot_head,
  input  logic [1:0][4:0]   slot_count,
  input  logic [1:0][7:0]   slot_total,
  input  logic [1:0][5:0]   slot_flags,
  input  logic [1:0][1:0]   slot_type,
  input  logic [1:0][16:0]  slot_length,
  input  logic [1:0][5:0]   slot_pages,
  input  logic [1:0][63:0]  slot_status,
  input  logic [1:0][127:0] slot_header,
  input  logic [1:0][127:0] slot_first,
  input  logic [1:0][63:0]  slot_data_address,
  input  logic [1:0][51:0]  slot_entry1,
  output logic [1:0]        slot_release,

  // QUEUE TABLE
  output logic [4:0]        table_rd_queue,
  input  logic              table_rd_enable,
  input  logic              table_rd_configured,
  input  logic [2:0]        table_rd_shift,
  input  logic [15:0]       table_rd_sqid,
  input  logic [31:0]       table_rd_nsid,
  output logic              table_wr_en,
  output logic [4:0]        table_wr_queue,
  output logic              table_wr_enable,
  output logic [2:0]        table_wr_shift,
  output logic [15:0]       table_wr_sqid,
  output logic [31:0]       table_wr_nsid,

  // TAGS AND LISTS
  input  logic              tag_available,
  input  logic [7:0]        tag_value,
  output logic              tag_grant,
  input  logic              list_available,
  input  logic [5:0]        list_value,
  input  logic              list_building,
  output logic              list_start,
  output logic              list_slot,
  output logic [4:0]        list_count,

  // CONTEXT WRITE
  input  logic              ctx_busy,          // a completion read takes the macro this cycle
  output logic              ctx_wr_en,
  output logic [7:0]        ctx_wr_tag,
  output logic [127:0]      ctx_wr_data,

  // SUBMISSION ENTRIES
  output logic              sq_valid,
  input  logic              sq_ready,
  output logic [511:0]      sq_entry,
  output logic [15:0]       sq_sqid,

  // PUNTS
  output logic              punt_valid,
  input  logic              punt_ready,
  output logic [7:0]        punt_reason,
  output logic [4:0]        punt_queue,
  output logic [15:0]       punt_head,
  output logic [4:0]        punt_count,
  output logic [7:0]        punt_total,
  output logic              punt_slot,
  input  logic              punt_done,

  // EVENTS
  output logic              event_valid,
  input  logic              event_ready,
  output logic [4:0]        event_queue,
  output logic [15:0]       event_field,

  // OPERATIONS
  output logic              op_valid,
  input  logic              op_ready,
  output logic              op_kind,
  output logic [4:0]        op_queue,
  output logic [15:0]       op_head,
  output logic [31:0]       op_length,
  output logic [63:0]       op_base,
  output logic [3:0]        op_log2,
  output logic [15:0]       op_index
);

  logic grant_go;
  logic punt_go;
  logic issue_valid;
  logic packet_go;
  logic entry_busy;
  logic punt_active;

  // FETCH STAGE
  // A slot is taken in stream order, and its queue's fields are read on the way in.
  logic        next_slot;
  logic        fetch_load;
  logic        fetch_valid;
  logic        fetch_slot;
  logic [1:0]  fetch_kind;
  logic        fetch_queue_ok;
  logic        fetch_enable;
  logic        fetch_configured;
  logic [2:0]  fetch_shift;
  logic [15:0] fetch_sqid;
  logic [31:0] fetch_nsid;
  logic        fetch_clk;
  logic        fetch_to_issue;

  assign fetch_load = xlat_run && !fetch_valid && slot_complete[next_slot];
  assign table_rd_queue = slot_queue[next_slot];

  always_comb begin
    slot_fetch = '0;
    slot_fetch[next_slot] = fetch_load;
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_load),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_slot <= next_slot;
    fetch_kind <= slot_kind[next_slot];
    fetch_queue_ok <= 32'(slot_queue[next_slot]) < NUM_QUEUES;
    fetch_enable <= table_rd_enable;
    fetch_configured <= table_rd_configured;
    fetch_shift <= table_rd_shift;
    fetch_sqid <= table_rd_sqid;
    fetch_nsid <= table_rd_nsid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot <= 1'b0;
      fetch_valid <= 1'b0;
    end else if (fetch_load) begin
      next_slot <= !next_slot;
      fetch_valid <= 1'b1;
    end else if (fetch_to_issue || packet_go) begin
      fetch_valid <= 1'b0;
    end
  end

  // CHAIN CHECKS AND FIELDS
  logic [5:0]  flags;
  logic [1:0]  request;
  logic [16:0] length;
  logic [5:0]  pages;
  logic [63:0] sector;
  logic        read_write;
  logic [3:0]  parser_reason;
  logic [6:0]  sector_mask;
  logic [15:0] length_mask;
  logic        block_bad;
  logic [3:0]  reason;
  logic [15:0] blocks;

  assign flags = slot_flags[fetch_slot];
  assign request = slot_type[fetch_slot];
  assign length = slot_length[fetch_slot];
  assign pages = slot_pages[fetch_slot];
  assign sector = slot_header[fetch_slot][127:64];
  assign read_write = request == 2'd0 || request == 2'd1;

  always_comb begin
    parser_reason = '0;
    for (int i = 5; i >= 0; i--) begin
      if (flags[i]) begin
        parser_reason = 4'(i + 1);
      end
    end
  end

  assign sector_mask = ~(7'h7f << fetch_shift);
  assign length_mask = ~(16'hffff << (5'd9 + 5'(fetch_shift)));
  assign block_bad = read_write && ((sector[6:0] & sector_mask) != '0 || (length[15:0] & length_mask) != '0);

  always_comb begin
    if (parser_reason != '0) begin
      reason = parser_reason;
    end else if (!fetch_queue_ok || !fetch_enable) begin
      reason = PUNT_DISABLED[3:0];
    end else if (block_bad) begin
      reason = PUNT_BLOCK[3:0];
    end else begin
      reason = '0;
    end
  end

  assign blocks = 16'((length >> 9) >> fetch_shift);
  assign fetch_to_issue = fetch_valid && fetch_kind == KIND_CHAIN && !issue_valid;

  // ISSUE STAGE
  logic        issue_slot;
  logic        issue_ok;
  logic [3:0]  issue_reason;
  logic        issue_read_write;
  logic [1:0]  issue_request;
  logic [63:0] issue_lba;
  logic [15:0] issue_nlb;
  logic [15:0] issue_sqid;
  logic [31:0] issue_nsid;
  logic        issue_list;
  logic [4:0]  issue_count;
  logic [51:0] issue_prp2;
  logic        issue_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (fetch_to_issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_slot <= fetch_slot;
    issue_ok <= reason == '0;
    issue_reason <= reason;
    issue_read_write <= read_write;
    issue_request <= request;
    issue_lba <= read_write ? sector >> fetch_shift : '0;
    issue_nlb <= read_write ? blocks - 16'd1 : '0;
    issue_sqid <= fetch_sqid;
    issue_nsid <= fetch_nsid;
    issue_list <= read_write && pages >= 6'd3;
    issue_count <= 5'(pages - 6'd1);
    issue_prp2 <= (read_write && pages == 6'd2) ? slot_entry1[fetch_slot] : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else if (fetch_to_issue) begin
      issue_valid <= 1'b1;
    end else if (grant_go || punt_go) begin
      issue_valid <= 1'b0;
    end
  end

  // A grant needs a tag, a list when the data spans more than two pages, the context macro and an
  // empty entry register. Waiting for the register to empty keeps sq_ready out of the tag search.
  assign grant_go = xlat_run && issue_valid && issue_ok && tag_available && (!issue_list || list_available)
                 && !ctx_busy && !entry_busy;
  assign punt_go = xlat_run && issue_valid && !issue_ok && !punt_valid && !punt_active;

  assign tag_grant = grant_go;
  assign list_start = grant_go && issue_list;
  assign list_slot = issue_slot;
  assign list_count = issue_count;

  // CONTEXT WRITE
  always_comb begin
    ctx_wr_data = '0;
    ctx_wr_data[CTX_QUEUE_LSB +: 5] = slot_queue[issue_slot];
    ctx_wr_data[CTX_HEAD_LSB +: 16] = slot_head[issue_slot];
    ctx_wr_data[CTX_STATUS_LSB +: 64] = slot_status[issue_slot];
    ctx_wr_data[CTX_LENGTH_LSB +: 17] = slot_length[issue_slot];
    ctx_wr_data[CTX_LISTV_BIT] = issue_list;
    ctx_wr_data[CTX_LIST_LSB +: 6] = list_value;
    ctx_wr_data[CTX_TYPE_LSB +: 2] = issue_request;
  end

  assign ctx_wr_en = grant_go;
  assign ctx_wr_tag = tag_value;

  // ENTRY REGISTER
  logic [42:0] window;
  logic [7:0]  entry_opcode;
  logic [15:0] entry_cid;
  logic [31:0] entry_nsid;
  logic [63:0] entry_prp1;
  logic [63:0] entry_prp2;
  logic [63:0] entry_lba;
  logic [15:0] entry_nlb;
  logic        entry_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (grant_go),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    case (issue_request)
      2'd0:    entry_opcode <= NVME_READ;
      2'd1:    entry_opcode <= NVME_WRITE;
      default: entry_opcode <= NVME_FLUSH;
    endcase
    entry_cid <= {epoch, tag_value};
    entry_nsid <= issue_nsid;
    entry_prp1 <= issue_read_write ? slot_data_address[issue_slot] : '0;
    entry_prp2 <= issue_list ? {window, epoch, list_value, 7'd0} : {issue_prp2, 12'd0};
    entry_lba <= issue_lba;
    entry_nlb <= issue_nlb;
    sq_sqid <= issue_sqid;
  end

  // A list is in the pool once the builder has no row left to load, because its last row is
  // written in the cycle before sq_valid can rise.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_busy <= 1'b0;
      sq_valid <= 1'b0;
    end else if (grant_go) begin
      entry_busy <= 1'b1;
      sq_valid <= !issue_list;
    end else if (sq_valid && sq_ready) begin
      entry_busy <= 1'b0;
      sq_valid <= 1'b0;
    end else if (entry_busy && !list_building) begin
      sq_valid <= 1'b1;
    end
  end

  always_comb begin
    sq_entry = '0;
    sq_entry[7:0] = entry_opcode;
    sq_entry[31:16] = entry_cid;
    sq_entry[63:32] = entry_nsid;
    sq_entry[255:192] = entry_prp1;
    sq_entry[319:256] = entry_prp2;
    sq_entry[383:320] = entry_lba;
    sq_entry[399:384] = entry_nlb;
  end

  assign xlat_idle = !entry_busy;

  // PUNT
  logic punt_clk;

  clock_gate u_punt_gate (
    .clk         (clk),
    .enable      (punt_go),
    .test_enable (scan_en),
    .gated_clk   (punt_clk)
  );

  always_ff @(posedge punt_clk) begin
    punt_reason <= {4'd0, issue_reason};
    punt_queue <= slot_queue[issue_slot];
    punt_head <= slot_head[issue_slot];
    punt_count <= slot_count[issue_slot];
    punt_total <= slot_total[issue_slot];
    punt_slot <= issue_slot;
  end

  // The slot stays held until the last body flit has been read from it.
  always_ff @(posedge clk) begin
    if (rst) begin
      punt_valid <= 1'b0;
      punt_active <= 1'b0;
    end else if (punt_go) begin
      punt_valid <= 1'b1;
    end else if (punt_valid && punt_ready) begin
      punt_valid <= 1'b0;
      punt_active <= 1'b1;
    end else if (punt_done) begin
      punt_active <= 1'b0;
    end
  end

  // CONFIGURATION, FIRMWARE COMPLETION AND MALFORMED PACKETS
  // These wait at the fetch stage until the issue stage is empty, so a window change never
  // reaches a chain that came before it.
  logic [127:0] body;
  logic         queue_op;
  logic         window_op;
  logic         needs_op;
  logic         needs_event;
  logic         unset_ring;

  assign body = slot_first[fetch_slot];
  assign queue_op = fetch_kind == KIND_CONFIG && body[7:0] == CFG_QUEUE;
  assign window_op = fetch_kind == KIND_CONFIG && body[7:0] != CFG_QUEUE;
  // A firmware completion for a queue whose used ring is unset since reset would write near
  // address zero, so it is refused as a malformed packet.
  assign unset_ring = fetch_kind == KIND_FW_CPL && !fetch_configured;
  assign needs_op = queue_op || (fetch_kind == KIND_FW_CPL && fetch_configured);
  assign needs_event = fetch_kind == KIND_RESERVED || unset_ring;
  assign packet_go = xlat_run && fetch_valid && fetch_kind != KIND_CHAIN && !issue_valid
                  && !(needs_op && op_valid) && !(needs_event && event_valid);

  assign table_wr_en = packet_go && queue_op;
  assign table_wr_queue = slot_queue[fetch_slot];
  assign table_wr_enable = body[8];
  assign table_wr_shift = body[11:9];
  assign table_wr_sqid = body[31:16];
  assign table_wr_nsid = body[63:32];

  logic window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((packet_go && window_op) || rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      window <= '0;
    end else begin
      window <= body[127:85];
    end
  end

  logic op_clk;

  clock_gate u_op_gate (
    .clk         (clk),
    .enable      (packet_go && needs_op),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_kind <= queue_op ? OP_RING_SET : OP_FW_CPL;
    op_queue <= slot_queue[fetch_slot];
    op_head <= slot_head[fetch_slot];
    op_length <= body[31:0];
    op_base <= body[127:64];
    op_log2 <= body[15:12];
    op_index <= slot_header[fetch_slot][15:0];
  end

  logic event_clk;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (packet_go && needs_event),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_queue <= slot_queue[fetch_slot];
    event_field <= slot_head[fetch_slot];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      if (packet_go && needs_op) begin
        op_valid <= 1'b1;
      end else if (op_ready) begin
        op_valid <= 1'b0;
      end
      if (packet_go && needs_event) begin
        event_valid <= 1'b1;
      end else if (event_ready) begin
        event_valid <= 1'b0;
      end
    end
  end

  // SLOT RELEASE
  always_comb begin
    slot_release = '0;
    if (packet_go) begin
      slot_release[fetch_slot] = 1'b1;
    end
    if (grant_go && !issue_list) begin
      slot_release[issue_slot] = 1'b1;
    end
    if (punt_done) begin
      slot_release[punt_slot] = 1'b1;
    end
  end

endmodule
