// Completion side of the core domain: completion pipeline, abort walk and NoC transmitter.
module completion_path
  import vblk_xlat_pkg::*;
#(
  parameter int unsigned NUM_QUEUES  = 22,
  parameter int unsigned NOC_CREDITS = 8
) (
  input  logic         clk,                 // core_clk
  input  logic         rst,                 // synchronous, active high
  input  logic         scan_en,

  // NOC PINS
  output logic [127:0] noc_flit,
  output logic [2:0]   noc_kind,
  output logic         noc_valid,
  input  logic         noc_credit,

  // CQE CROSSING, READ SIDE (entry held in the crossing's read register)
  input  logic         cqe_valid,           // an entry is in the read register: cycle 0
  input  logic [127:0] cqe_data,
  output logic         cqe_pop,             // taken this cycle

  // CONTROL FROM THE RESET CONTROLLER
  input  logic         noc_open,            // low: no new flit or message starts
  input  logic [7:0]   epoch,
  input  logic         walk_start,          // one-cycle pulse: complete every busy tag with IOERR
  output logic         walk_busy,           // high from walk_start until the last walk flit is queued

  // PUNTS FROM THE REQUEST PATH
  input  logic         punt_valid,
  output logic         punt_ready,
  input  logic [7:0]   punt_reason,
  input  logic [4:0]   punt_queue,
  input  logic [15:0]  punt_head,
  input  logic [4:0]   punt_count,
  input  logic [7:0]   punt_total,
  output logic [4:0]   punt_rd_index,
  input  logic [127:0] punt_rd_desc,
  input  logic [127:0] punt_rd_header,
  output logic         punt_done,

  // EVENTS FOR MALFORMED PACKETS FROM THE REQUEST PATH
  input  logic         event_valid,
  output logic         event_ready,
  input  logic [4:0]   event_queue,
  input  logic [15:0]  event_field,

  // OPERATIONS FROM THE TRANSLATOR
  input  logic         op_valid,
  output logic         op_ready,
  input  logic         op_kind,
  input  logic [4:0]   op_queue,
  input  logic [15:0]  op_head,
  input  logic [31:0]  op_length,
  input  logic [63:0]  op_base,
  input  logic [3:0]   op_log2,
  input  logic [15:0]  op_index,

  // USED-RING FIELDS OF THE QUEUE TABLE
  output logic [4:0]   ring_rd_queue,
  input  logic [63:0]  ring_rd_base,
  input  logic [3:0]   ring_rd_log2,
  input  logic [15:0]  ring_rd_index,
  output logic         ring_wr_en,
  output logic [4:0]   ring_wr_queue,
  output logic [63:0]  ring_wr_base,
  output logic [3:0]   ring_wr_log2,
  output logic [15:0]  ring_wr_index,
  output logic         index_wr_en,
  output logic [4:0]   index_wr_queue,
  output logic [15:0]  index_wr_value,

  // TAGS AND LISTS
  output logic         tag_free_valid,
  output logic [7:0]   tag_free,
  input  logic [255:0] tag_busy,
  output logic         list_free_valid,
  output logic [5:0]   list_free,

  // CONTEXT READ
  output logic         ctx_rd_en,
  output logic [7:0]   ctx_rd_tag,
  input  logic [127:0] ctx_rd_data
);

  localparam int unsigned QUEUE_DEPTH = 6;
  localparam int unsigned ROOM_BITS = $clog2(QUEUE_DEPTH + 1);

  logic                 write_valid;
  logic [1:0]           write_kind;
  logic [127:0]         write_flit;
  logic [1:0]           write_reserve;
  logic [ROOM_BITS-1:0] write_room;
  logic                 drop_valid;
  logic                 drop_ready;
  logic                 drop_stale;
  logic [15:0]          drop_cid;
  logic [63:0]          drop_high;

  // COMPLETION PIPELINE
  completion_unit #(
    .NUM_QUEUES (NUM_QUEUES),
    .ROOM_BITS  (ROOM_BITS)
  ) u_completion_unit (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cqe_valid       (cqe_valid),
    .cqe_data        (cqe_data),
    .cqe_pop         (cqe_pop),
    .epoch           (epoch),
    .walk_start      (walk_start),
    .walk_busy       (walk_busy),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_kind         (op_kind),
    .op_queue        (op_queue),
    .op_head         (op_head),
    .op_length       (op_length),
    .op_base         (op_base),
    .op_log2         (op_log2),
    .op_index        (op_index),
    .ring_rd_queue   (ring_rd_queue),
    .ring_rd_base    (ring_rd_base),
    .ring_rd_log2    (ring_rd_log2),
    .ring_rd_index   (ring_rd_index),
    .ring_wr_en      (ring_wr_en),
    .ring_wr_queue   (ring_wr_queue),
    .ring_wr_base    (ring_wr_base),
    .ring_wr_log2    (ring_wr_log2),
    .ring_wr_index   (ring_wr_index),
    .index_wr_en     (index_wr_en),
    .index_wr_queue  (index_wr_queue),
    .index_wr_value  (index_wr_value),
    .tag_free_valid  (tag_free_valid),
    .tag_free        (tag_free),
    .tag_busy        (tag_busy),
    .list_free_valid (list_free_valid),
    .list_free       (list_free),
    .ctx_rd_en       (ctx_rd_en),
    .ctx_rd_tag      (ctx_rd_tag),
    .ctx_rd_data     (ctx_rd_data),
    .write_valid     (write_valid),
    .write_kind      (write_kind),
    .write_flit      (write_flit),
    .write_reserve   (write_reserve),
    .write_room      (write_room),
    .drop_valid      (drop_valid),
    .drop_ready      (drop_ready),
    .drop_stale      (drop_stale),
    .drop_cid        (drop_cid),
    .drop_high       (drop_high)
  );

  // NOC TRANSMITTER
  noc_transmitter #(
    .NOC_CREDITS (NOC_CREDITS),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_noc_transmitter (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .noc_flit       (noc_flit),
    .noc_kind       (noc_kind),
    .noc_valid      (noc_valid),
    .noc_credit     (noc_credit),
    .noc_open       (noc_open),
    .write_valid    (write_valid),
    .write_kind     (write_kind),
    .write_flit     (write_flit),
    .write_reserve  (write_reserve),
    .write_room     (write_room),
    .drop_valid     (drop_valid),
    .drop_ready     (drop_ready),
    .drop_stale     (drop_stale),
    .drop_cid       (drop_cid),
    .drop_high      (drop_high),
    .punt_valid     (punt_valid),
    .punt_ready     (punt_ready),
    .punt_reason    (punt_reason),
    .punt_queue     (punt_queue),
    .punt_head      (punt_head),
    .punt_count     (punt_count),
    .punt_total     (punt_total),
    .punt_rd_index  (punt_rd_index),
    .punt_rd_desc   (punt_rd_desc),
    .punt_rd_header (punt_rd_header),
    .punt_done      (punt_done),
    .event_valid    (event_valid),
    .event_ready    (event_ready),
    .event_queue    (event_queue),
    .event_field    (event_field)
  );

endmodule
