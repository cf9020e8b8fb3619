// Completion pipeline: turns completion entries, walk steps and ring operations into used-ring writes.
module completion_unit
  import vblk_xlat_pkg::*;
#(
  parameter int unsigned NUM_QUEUES = 22,
  parameter int unsigned ROOM_BITS  = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // CQE CROSSING, READ SIDE
  input  logic                 cqe_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]         cqe_data,     // dwords 0 and 1 are not read
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 cqe_pop,

  // CONTROL
  input  logic [7:0]           epoch,
  input  logic                 walk_start,
  output logic                 walk_busy,

  // OPERATIONS FROM THE TRANSLATOR
  input  logic                 op_valid,
  output logic                 op_ready,
  input  logic                 op_kind,
  input  logic [4:0]           op_queue,
  input  logic [15:0]          op_head,
  input  logic [31:0]          op_length,
  input  logic [63:0]          op_base,
  input  logic [3:0]           op_log2,
  input  logic [15:0]          op_index,

  // USED-RING FIELDS OF THE QUEUE TABLE
  output logic [4:0]           ring_rd_queue,
  input  logic [63:0]          ring_rd_base,
  input  logic [3:0]           ring_rd_log2,
  input  logic [15:0]          ring_rd_index,
  output logic                 ring_wr_en,
  output logic [4:0]           ring_wr_queue,
  output logic [63:0]          ring_wr_base,
  output logic [3:0]           ring_wr_log2,
  output logic [15:0]          ring_wr_index,
  output logic                 index_wr_en,
  output logic [4:0]           index_wr_queue,
  output logic [15:0]          index_wr_value,

  // TAGS AND LISTS
  output logic                 tag_free_valid,
  output logic [7:0]           tag_free,
  input  logic [255:0]         tag_busy,
  output logic                 list_free_valid,
  output logic [5:0]           list_free,

  // CONTEXT READ
  output logic                 ctx_rd_en,
  output logic [7:0]           ctx_rd_tag,
  input  logic [127:0]         ctx_rd_data,

  // COMPLETION WRITES TO THE NOC TRANSMITTER
  output logic                 write_valid,
  output logic [1:0]           write_kind,
  output logic [127:0]         write_flit,
  output logic [1:0]           write_reserve,
  input  logic [ROOM_BITS-1:0] write_room,

  // DROPPED COMPLETIONS TO THE NOC TRANSMITTER
  output logic                 drop_valid,
  input  logic                 drop_ready,
  output logic                 drop_stale,
  output logic [15:0]          drop_cid,
  output logic [63:0]          drop_high
);

  typedef enum logic [1:0] {
    WORK_COMPLETION = 2'd0,
    WORK_ABORT      = 2'd1,
    WORK_RING       = 2'd2,
    WORK_FIRMWARE   = 2'd3
  } work_t;

  // At most one operation is in cycles 1 to 3 and one in cycles 4 to 6, because issues are
  // three cycles apart. The front record serves cycles 1 to 3 and the back record 4 to 6.
  logic [6:1] stage_valid;

  // FRONT RECORD
  work_t       front_work;
  logic [7:0]  front_tag;
  logic [10:0] front_code;                 // SCT and SC of the completion entry
  logic [4:0]  front_queue;
  logic [15:0] front_head;
  logic [31:0] front_length;
  logic [63:0] front_base;
  logic [3:0]  front_log2;
  logic [15:0] front_index;
  logic [1:0]  front_status;
  logic        front_completes;

  // BACK RECORD
  work_t       back_work;
  logic [7:0]  back_tag;
  logic [4:0]  back_queue;
  logic [15:0] back_head;
  logic [31:0] back_length;
  logic [63:0] back_address;               // status descriptor, or the ring base of a setting
  logic [3:0]  back_log2;
  logic [15:0] back_index;
  logic [1:0]  back_status;
  logic        back_read;
  logic        back_list_valid;
  logic [5:0]  back_list;
  logic        back_completes;

  assign front_completes = front_work == WORK_COMPLETION || front_work == WORK_ABORT;
  assign back_completes = back_work == WORK_COMPLETION || back_work == WORK_ABORT;

  // CYCLE 0: CHECK AND ISSUE
  // A tag whose completion is in cycles 1 to 5 still reads busy, so it is not outstanding.
  // The entry and the walk have lookups of their own, to keep the walk out of the pop path.
  logic [15:0] cid;
  logic        walk_active;
  logic [7:0]  walk_tag;
  logic        front_live;
  logic        back_live;
  logic        cqe_outstanding;
  logic        walk_outstanding;
  logic [7:0]  issue_tag;
  logic        slot_free;
  logic        room_three;
  logic        room_op;
  logic        cqe_current;
  logic        cqe_good;
  logic        op_wins;
  logic        issue_abort;
  logic        issue_completion;
  logic        issue_op;
  logic        issue;
  logic        walk_advance;
  logic        drop;

  assign cid = cqe_data[111:96];
  assign front_live = (stage_valid[1] || stage_valid[2] || stage_valid[3]) && front_completes;
  assign back_live = (stage_valid[4] || stage_valid[5]) && back_completes;
  assign cqe_outstanding = tag_busy[cid[7:0]] && !(front_live && front_tag == cid[7:0])
                        && !(back_live && back_tag == cid[7:0]);
  assign walk_outstanding = tag_busy[walk_tag] && !(front_live && front_tag == walk_tag)
                         && !(back_live && back_tag == walk_tag);
  assign issue_tag = walk_active ? walk_tag : cid[7:0];

  assign slot_free = !stage_valid[1] && !stage_valid[2];
  assign room_three = write_room >= ROOM_BITS'(3);
  assign room_op = (op_kind == OP_RING_SET) || write_room >= ROOM_BITS'(2);

  assign cqe_current = cid[15:8] == epoch;

  // The entry is judged once, in its first cycle in the read register outside a walk, and the
  // verdict is held while it waits. A later check could pass a duplicate whose tag was freed
  // and granted again in the meantime. A walk clears the verdict, because it frees tags.
  logic cqe_checked;
  logic cqe_verdict;
  logic cqe_fresh;

  assign cqe_fresh = cqe_current && cqe_outstanding;
  assign cqe_good = cqe_checked ? cqe_verdict : cqe_fresh;

  always_ff @(posedge clk) begin
    if (rst || walk_start || cqe_pop) begin
      cqe_checked <= 1'b0;
      cqe_verdict <= 1'b0;
    end else if (cqe_valid && !walk_busy && !cqe_checked) begin
      cqe_checked <= 1'b1;
      cqe_verdict <= cqe_fresh;
    end
  end

  assign issue_abort = walk_active && slot_free && walk_outstanding && room_three;
  assign walk_advance = walk_active && (!walk_outstanding || issue_abort);
  assign issue_completion = !walk_busy && cqe_valid && cqe_good && slot_free && room_three
                         && !(op_valid && op_wins);
  assign issue_op = !walk_busy && op_valid && slot_free && room_op
                 && (!cqe_valid || (cqe_good && !issue_completion));
  assign issue = issue_abort || issue_completion || issue_op;
  assign drop = !walk_busy && cqe_valid && !cqe_good && drop_ready;

  assign cqe_pop = issue_completion || drop;
  assign op_ready = issue_op;

  assign drop_valid = drop;
  assign drop_stale = !cqe_current;
  assign drop_cid = cid;
  assign drop_high = cqe_data[127:64];

  // Completions and translator operations take turns when both wait.
  always_ff @(posedge clk) begin
    if (rst) begin
      op_wins <= 1'b0;
    end else if (issue_completion) begin
      op_wins <= op_valid;
    end else if (issue_op) begin
      op_wins <= 1'b0;
    end
  end

  // ABORT WALK
  // The walk steps through every tag once. A tag that is not outstanding is passed at once,
  // and one still in the pipeline frees itself there.
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_tag <= '0;
    end else if (walk_start) begin
      walk_active <= 1'b1;
      walk_tag <= '0;
    end else if (walk_advance) begin
      walk_active <= walk_tag != 8'd255;
      walk_tag <= walk_tag + 8'd1;
    end
  end

  assign walk_busy = walk_start
                  || walk_active
                  || ((stage_valid[1] || stage_valid[2] || stage_valid[3]) && front_work == WORK_ABORT)
                  || ((stage_valid[4] || stage_valid[5] || stage_valid[6]) && back_work == WORK_ABORT);

  // STAGE VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], issue};
    end
  end

  // FRONT RECORD LOAD
  logic front_clk;
  work_t issue_work;

  always_comb begin
    if (issue_abort) begin
      issue_work = WORK_ABORT;
    end else if (issue_completion) begin
      issue_work = WORK_COMPLETION;
    end else if (op_kind == OP_RING_SET) begin
      issue_work = WORK_RING;
    end else begin
      issue_work = WORK_FIRMWARE;
    end
  end

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    front_work <= issue_work;
    front_tag <= issue_tag;
    front_code <= cqe_data[123:113];
    front_queue <= op_queue;
    front_head <= op_head;
    front_length <= op_length;
    front_base <= op_base;
    front_log2 <= op_log2;
    front_index <= op_index;
  end

  // The context read is registered here, beside the macro, so the macro inputs leave a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_rd_en <= 1'b0;
    end else begin
      ctx_rd_en <= issue_abort || issue_completion;
    end
  end

  always_ff @(posedge clk) begin
    ctx_rd_tag <= issue_tag;
  end

  // Flits are reserved from the front record, one cycle after the issue.
  always_comb begin
    write_reserve = 2'd0;
    if (stage_valid[1]) begin
      case (front_work)
        WORK_COMPLETION: write_reserve = 2'd3;
        WORK_ABORT:      write_reserve = 2'd3;
        WORK_FIRMWARE:   write_reserve = 2'd2;
        default:         write_reserve = 2'd0;
      endcase
    end
  end

  // CYCLE 1: STATUS MAP
  logic [2:0] code_type;
  logic [7:0] code_status;

  assign code_type = front_code[10:8];
  assign code_status = front_code[7:0];

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      if (front_work == WORK_ABORT) begin
        front_status <= VIRTIO_S_IOERR[1:0];
      end else if (code_type == 3'd0 && code_status == 8'h00) begin
        front_status <= VIRTIO_S_OK[1:0];
      end else if (code_type == 3'd0 && (code_status == 8'h01 || code_status == 8'h02)) begin
        front_status <= VIRTIO_S_UNSUPP[1:0];
      end else if ((code_type == 3'd0 && code_status == 8'h0B) || (code_type == 3'd1 && code_status == 8'h80)) begin
        front_status <= VIRTIO_S_UNSUPP[1:0];
      end else begin
        front_status <= VIRTIO_S_IOERR[1:0];
      end
    end
  end

  // CYCLES 2 AND 3: CONTEXT READ
  // The context arrives in cycle 3 from the register at the macro and goes straight into
  // the back record, with nothing else in that cycle.
  logic back_clk;

  clock_gate u_back_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_work <= front_work;
    back_tag <= front_tag;
    back_status <= front_status;
    back_log2 <= front_log2;
    back_index <= front_index;
    back_read <= ctx_rd_data[CTX_TYPE_LSB +: 2] == 2'd0;
    back_list_valid <= ctx_rd_data[CTX_LISTV_BIT];
    back_list <= ctx_rd_data[CTX_LIST_LSB +: 6];
    if (front_completes) begin
      back_queue <= ctx_rd_data[CTX_QUEUE_LSB +: 5];
      back_head <= ctx_rd_data[CTX_HEAD_LSB +: 16];
      back_length <= 32'(ctx_rd_data[CTX_LENGTH_LSB +: 17]);
      back_address <= ctx_rd_data[CTX_STATUS_LSB +: 64];
    end else begin
      back_queue <= front_queue;
      back_head <= front_head;
      back_length <= front_length;
      back_address <= front_base;
    end
  end

  // CYCLE 4: QUEUE TABLE READ AND USED-RING ADDRESSES
  // The next completion of a queue issues three cycles later at the earliest, so it reads the
  // table after this one has written its index back, and no bypass is needed.
  logic [14:0] slot_mask;
  logic [14:0] slot;
  logic [63:0] element_address;
  logic [63:0] index_address;
  logic [15:0] index_next;
  logic [31:0] used_length;
  logic [31:0] element_length;
  logic        ring_clk;

  assign ring_rd_queue = back_queue;

  always_ff @(posedge clk) begin
    if (!rst && stage_valid[4]) begin
      assert (32'(back_queue) < NUM_QUEUES);
    end
  end
  assign slot_mask = ~(15'h7fff << ring_rd_log2);
  assign slot = ring_rd_index[14:0] & slot_mask;

  always_comb begin
    if (!back_completes) begin
      used_length = back_length;
    end else if (back_read && back_status == VIRTIO_S_OK[1:0]) begin
      used_length = 32'(back_length[16:0]) + 32'd1;
    end else begin
      used_length = 32'd1;
    end
  end

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    element_address <= ring_rd_base + {46'd0, slot, 3'b100};
    index_address <= ring_rd_base + 64'd2;
    index_next <= ring_rd_index + 16'd1;
    element_length <= used_length;
  end

  // CYCLE 5: WRITE BACK AND FREE
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_wr_en <= 1'b0;
      index_wr_en <= 1'b0;
      tag_free_valid <= 1'b0;
      list_free_valid <= 1'b0;
    end else begin
      ring_wr_en <= stage_valid[4] && back_work == WORK_RING;
      index_wr_en <= stage_valid[4] && back_work != WORK_RING;
      tag_free_valid <= stage_valid[4] && back_completes;
      list_free_valid <= stage_valid[4] && back_completes && back_list_valid;
    end
  end

  assign ring_wr_queue = back_queue;
  assign ring_wr_base = back_address;
  assign ring_wr_log2 = back_log2;
  assign ring_wr_index = back_index;
  assign index_wr_queue = back_queue;
  assign index_wr_value = index_next;
  assign tag_free = back_tag;
  assign list_free = back_list;

  // FLITS
  // The flit of each cycle is chosen by registers set one cycle ahead, so the path into the
  // transmitter's bypass is a mux of registers.
  logic status_turn;
  logic element_turn;
  logic index_turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_turn <= 1'b0;
      element_turn <= 1'b0;
      index_turn <= 1'b0;
    end else begin
      status_turn <= stage_valid[3] && front_completes;
      element_turn <= stage_valid[4] && back_work != WORK_RING;
      index_turn <= element_turn;
    end
  end

  assign write_valid = status_turn || element_turn || index_turn;

  logic [127:0] status_flit;
  logic [127:0] element_flit;
  logic [127:0] index_flit;

  assign status_flit = {62'd0, back_status, back_address};
  assign element_flit = {element_length, 16'd0, back_head, element_address};
  assign index_flit = {48'd0, index_next, index_address};

  assign write_flit = ({128{status_turn}} & status_flit)
                    | ({128{element_turn}} & element_flit)
                    | ({128{index_turn}} & index_flit);
  assign write_kind = ({2{status_turn}} & NOC_WRITE1[1:0])
                    | ({2{element_turn}} & NOC_WRITE8[1:0])
                    | ({2{index_turn}} & NOC_WRITE2[1:0]);

endmodule
