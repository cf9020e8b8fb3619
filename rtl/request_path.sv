// Request side of the core domain: ingress, chain buffer, queue table, translator, tags, lists and contexts.
module request_path
  import vblk_xlat_pkg::*;
#(
  parameter int unsigned NUM_QUEUES = 22
) (
  input  logic         clk,                 // core_clk
  input  logic         rst,                 // synchronous, active high
  input  logic         scan_en,

  // DESCRIPTOR INGRESS PINS
  input  logic [255:0] desc_tdata,
  input  logic [22:0]  desc_tuser,
  input  logic         desc_tlast,
  input  logic         desc_tvalid,
  output logic         desc_tready,

  // CONTROL FROM THE RESET CONTROLLER
  input  logic         ingress_open,        // low: desc_tready low
  input  logic         xlat_run,            // low: the translator takes no new packet
  input  logic [7:0]   epoch,               // static while xlat_run is high
  output logic         xlat_idle,           // no granted request short of the SQ buffer

  // SUBMISSION ENTRIES TO THE SQ BUFFER
  output logic         sq_valid,
  input  logic         sq_ready,
  output logic [511:0] sq_entry,
  output logic [15:0]  sq_sqid,

  // PUNTS TO THE NOC TRANSMITTER
  output logic         punt_valid,
  input  logic         punt_ready,
  output logic [7:0]   punt_reason,
  output logic [4:0]   punt_queue,
  output logic [15:0]  punt_head,
  output logic [4:0]   punt_count,          // descriptors held, 1 to 19
  output logic [7:0]   punt_total,          // descriptors in the chain, 255 when more
  input  logic [4:0]   punt_rd_index,       // descriptor of the punted slot, read combinationally
  output logic [127:0] punt_rd_desc,
  output logic [127:0] punt_rd_header,      // request header of the punted slot
  input  logic         punt_done,           // last body flit taken, slot may be reused

  // EVENTS FOR MALFORMED PACKETS
  output logic         event_valid,
  input  logic         event_ready,
  output logic [4:0]   event_queue,
  output logic [15:0]  event_field,

  // OPERATIONS FOR THE COMPLETION PIPELINE
  output logic         op_valid,
  input  logic         op_ready,
  output logic         op_kind,             // OP_RING_SET or OP_FW_CPL
  output logic [4:0]   op_queue,
  output logic [15:0]  op_head,
  output logic [31:0]  op_length,
  output logic [63:0]  op_base,
  output logic [3:0]   op_log2,
  output logic [15:0]  op_index,

  // USED-RING FIELDS OF THE QUEUE TABLE
  input  logic [4:0]   ring_rd_queue,
  output logic [63:0]  ring_rd_base,
  output logic [3:0]   ring_rd_log2,
  output logic [15:0]  ring_rd_index,
  input  logic         ring_wr_en,          // whole used-ring setting
  input  logic [4:0]   ring_wr_queue,
  input  logic [63:0]  ring_wr_base,
  input  logic [3:0]   ring_wr_log2,
  input  logic [15:0]  ring_wr_index,
  input  logic         index_wr_en,         // used index after a completion
  input  logic [4:0]   index_wr_queue,
  input  logic [15:0]  index_wr_value,

  // TAGS AND LISTS
  input  logic         tag_free_valid,
  input  logic [7:0]   tag_free,
  output logic [255:0] tag_busy,            // registered
  input  logic         list_free_valid,
  input  logic [5:0]   list_free,
  output logic [63:0]  list_busy,           // registered

  // CONTEXT READ, WINS OVER THE TRANSLATOR'S WRITE
  input  logic         ctx_rd_en,           // from a register, cycle 1
  input  logic [7:0]   ctx_rd_tag,
  output logic [127:0] ctx_rd_data,         // registered at the macro, cycle 3

  // PRP POOL WRITES
  output logic         pool_wr_en,
  output logic [5:0]   pool_wr_list,
  output logic [1:0]   pool_wr_row,         // entries 4*row to 4*row+3 of the list
  output logic [3:0]   pool_wr_mask,        // which of the four entries
  output logic [255:0] pool_wr_data         // entry 4*row+k in bits 64*k+63:64*k
);

  // INGRESS
  logic         beat_valid;
  logic         beat_take;
  logic [255:0] beat_data;
  logic         beat_first;
  logic         beat_last;
  logic [1:0]   beat_kind;
  logic [4:0]   beat_queue;
  logic [15:0]  beat_head;
  logic [1:0]   beat_type;
  logic         beat_length16;
  logic         beat_length_zero;
  logic         beat_length_over;
  logic         beat_write;
  logic         beat_indirect;
  logic         beat_address_odd;
  logic         beat_start_off;
  logic         beat_end_off;
  logic [5:0]   beat_pages;

  desc_ingress #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_desc_ingress (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .desc_tdata       (desc_tdata),
    .desc_tuser       (desc_tuser),
    .desc_tlast       (desc_tlast),
    .desc_tvalid      (desc_tvalid),
    .desc_tready      (desc_tready),
    .ingress_open     (ingress_open),
    .beat_valid       (beat_valid),
    .beat_take        (beat_take),
    .beat_data        (beat_data),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_kind        (beat_kind),
    .beat_queue       (beat_queue),
    .beat_head        (beat_head),
    .beat_type        (beat_type),
    .beat_length16    (beat_length16),
    .beat_length_zero (beat_length_zero),
    .beat_length_over (beat_length_over),
    .beat_write       (beat_write),
    .beat_indirect    (beat_indirect),
    .beat_address_odd (beat_address_odd),
    .beat_start_off   (beat_start_off),
    .beat_end_off     (beat_end_off),
    .beat_pages       (beat_pages)
  );

  // CHAIN BUFFER
  logic [1:0]        slot_complete;
  logic [1:0]        slot_fetch;
  logic [1:0][1:0]   slot_kind;
  logic [1:0][4:0]   slot_queue;
  logic [1:0][15:0]  slot_head;
  logic [1:0][4:0]   slot_count;
  logic [1:0][7:0]   slot_total;
  logic [1:0][5:0]   slot_flags;
  logic [1:0][1:0]   slot_type;
  logic [1:0][16:0]  slot_length;
  logic [1:0][5:0]   slot_pages;
  logic [1:0][63:0]  slot_status;
  logic [1:0][127:0] slot_header;
  logic [1:0][127:0] slot_first;
  logic [1:0][63:0]  slot_data_address;
  logic [1:0][51:0]  slot_entry1;
  logic [1:0]        xlat_release;
  logic [1:0]        build_release;
  logic              entry_slot;
  logic [1:0]        entry_row;
  logic [3:0][51:0]  entry_data;
  logic              punt_slot;

  chain_parser u_chain_parser (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_take         (beat_take),
    .beat_data         (beat_data),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_kind         (beat_kind),
    .beat_queue        (beat_queue),
    .beat_head         (beat_head),
    .beat_type         (beat_type),
    .beat_length16     (beat_length16),
    .beat_length_zero  (beat_length_zero),
    .beat_length_over  (beat_length_over),
    .beat_write        (beat_write),
    .beat_indirect     (beat_indirect),
    .beat_address_odd  (beat_address_odd),
    .beat_start_off    (beat_start_off),
    .beat_end_off      (beat_end_off),
    .beat_pages        (beat_pages),
    .slot_complete     (slot_complete),
    .slot_fetch        (slot_fetch),
    .slot_kind         (slot_kind),
    .slot_queue        (slot_queue),
    .slot_head         (slot_head),
    .slot_count        (slot_count),
    .slot_total        (slot_total),
    .slot_flags        (slot_flags),
    .slot_type         (slot_type),
    .slot_length       (slot_length),
    .slot_pages        (slot_pages),
    .slot_status       (slot_status),
    .slot_header       (slot_header),
    .slot_first        (slot_first),
    .slot_data_address (slot_data_address),
    .slot_entry1       (slot_entry1),
    .slot_release      (xlat_release | build_release),
    .entry_slot        (entry_slot),
    .entry_row         (entry_row),
    .entry_data        (entry_data),
    .punt_slot         (punt_slot),
    .punt_rd_index     (punt_rd_index),
    .punt_rd_desc      (punt_rd_desc),
    .punt_rd_header    (punt_rd_header)
  );

  // QUEUE TABLE
  logic [4:0]  table_rd_queue;
  logic        table_rd_enable;
  logic        table_rd_configured;
  logic [2:0]  table_rd_shift;
  logic [15:0] table_rd_sqid;
  logic [31:0] table_rd_nsid;
  logic        table_wr_en;
  logic [4:0]  table_wr_queue;
  logic        table_wr_enable;
  logic [2:0]  table_wr_shift;
  logic [15:0] table_wr_sqid;
  logic [31:0] table_wr_nsid;

  queue_table #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_queue_table (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .xlat_rd_queue  (table_rd_queue),
    .xlat_rd_enable (table_rd_enable),
    .xlat_rd_configured (table_rd_configured),
    .xlat_rd_shift  (table_rd_shift),
    .xlat_rd_sqid   (table_rd_sqid),
    .xlat_rd_nsid   (table_rd_nsid),
    .xlat_wr_en     (table_wr_en),
    .xlat_wr_queue  (table_wr_queue),
    .xlat_wr_enable (table_wr_enable),
    .xlat_wr_shift  (table_wr_shift),
    .xlat_wr_sqid   (table_wr_sqid),
    .xlat_wr_nsid   (table_wr_nsid),
    .ring_rd_queue  (ring_rd_queue),
    .ring_rd_base   (ring_rd_base),
    .ring_rd_log2   (ring_rd_log2),
    .ring_rd_index  (ring_rd_index),
    .ring_wr_en     (ring_wr_en),
    .ring_wr_queue  (ring_wr_queue),
    .ring_wr_base   (ring_wr_base),
    .ring_wr_log2   (ring_wr_log2),
    .ring_wr_index  (ring_wr_index),
    .index_wr_en    (index_wr_en),
    .index_wr_queue (index_wr_queue),
    .index_wr_value (index_wr_value)
  );

  // TAGS
  logic       tag_available;
  logic [7:0] tag_value;
  logic       tag_grant;

  tag_allocator u_tag_allocator (
    .clk        (clk),
    .rst        (rst),
    .available  (tag_available),
    .grant_tag  (tag_value),
    .grant      (tag_grant),
    .free_valid (tag_free_valid),
    .free_tag   (tag_free),
    .busy       (tag_busy)
  );

  // LISTS AND POOL WRITES
  logic       list_available;
  logic [5:0] list_value;
  logic       list_start;
  logic       list_slot;
  logic [4:0] list_count;
  logic       list_building;

  prp_builder u_prp_builder (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .list_available  (list_available),
    .list_value      (list_value),
    .start           (list_start),
    .start_slot      (list_slot),
    .start_count     (list_count),
    .list_free_valid (list_free_valid),
    .list_free       (list_free),
    .list_busy       (list_busy),
    .building        (list_building),
    .entry_slot      (entry_slot),
    .entry_row       (entry_row),
    .entry_data      (entry_data),
    .slot_release    (build_release),
    .pool_wr_en      (pool_wr_en),
    .pool_wr_list    (pool_wr_list),
    .pool_wr_row     (pool_wr_row),
    .pool_wr_mask    (pool_wr_mask),
    .pool_wr_data    (pool_wr_data)
  );

  // CONTEXTS
  logic         ctx_wr_en;
  logic [7:0]   ctx_wr_tag;
  logic [127:0] ctx_wr_data;

  context_store u_context_store (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .rd_en   (ctx_rd_en),
    .rd_tag  (ctx_rd_tag),
    .rd_data (ctx_rd_data),
    .wr_en   (ctx_wr_en),
    .wr_tag  (ctx_wr_tag),
    .wr_data (ctx_wr_data)
  );

  // TRANSLATOR
  translator #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_translator (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .xlat_run          (xlat_run),
    .epoch             (epoch),
    .xlat_idle         (xlat_idle),
    .slot_complete     (slot_complete),
    .slot_fetch        (slot_fetch),
    .slot_kind         (slot_kind),
    .slot_queue        (slot_queue),
    .slot_head         (slot_head),
    .slot_count        (slot_count),
    .slot_total        (slot_total),
    .slot_flags        (slot_flags),
    .slot_type         (slot_type),
    .slot_length       (slot_length),
    .slot_pages        (slot_pages),
    .slot_status       (slot_status),
    .slot_header       (slot_header),
    .slot_first        (slot_first),
    .slot_data_address (slot_data_address),
    .slot_entry1       (slot_entry1),
    .slot_release      (xlat_release),
    .table_rd_queue    (table_rd_queue),
    .table_rd_enable   (table_rd_enable),
    .table_rd_configured (table_rd_configured),
    .table_rd_shift    (table_rd_shift),
    .table_rd_sqid     (table_rd_sqid),
    .table_rd_nsid     (table_rd_nsid),
    .table_wr_en       (table_wr_en),
    .table_wr_queue    (table_wr_queue),
    .table_wr_enable   (table_wr_enable),
    .table_wr_shift    (table_wr_shift),
    .table_wr_sqid     (table_wr_sqid),
    .table_wr_nsid     (table_wr_nsid),
    .tag_available     (tag_available),
    .tag_value         (tag_value),
    .tag_grant         (tag_grant),
    .list_available    (list_available),
    .list_value        (list_value),
    .list_building     (list_building),
    .list_start        (list_start),
    .list_slot         (list_slot),
    .list_count        (list_count),
    .ctx_busy          (ctx_rd_en),
    .ctx_wr_en         (ctx_wr_en),
    .ctx_wr_tag        (ctx_wr_tag),
    .ctx_wr_data       (ctx_wr_data),
    .sq_valid          (sq_valid),
    .sq_ready          (sq_ready),
    .sq_entry          (sq_entry),
    .sq_sqid           (sq_sqid),
    .punt_valid        (punt_valid),
    .punt_ready        (punt_ready),
    .punt_reason       (punt_reason),
    .punt_queue        (punt_queue),
    .punt_head         (punt_head),
    .punt_count        (punt_count),
    .punt_total        (punt_total),
    .punt_slot         (punt_slot),
    .punt_done         (punt_done),
    .event_valid       (event_valid),
    .event_ready       (event_ready),
    .event_queue       (event_queue),
    .event_field       (event_field),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_kind           (op_kind),
    .op_queue          (op_queue),
    .op_head           (op_head),
    .op_length         (op_length),
    .op_base           (op_base),
    .op_log2           (op_log2),
    .op_index          (op_index)
  );

endmodule
