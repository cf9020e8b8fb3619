// virtio-blk to NVMe request translator.
module vblk_xlat #(
  parameter int unsigned NUM_QUEUES  = 22,
  parameter int unsigned NOC_CREDITS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pcie_clk,
  input  logic         pcie_rst_n,

  // DESCRIPTOR INGRESS
  input  logic [255:0] desc_tdata,
  input  logic [22:0]  desc_tuser,
  input  logic         desc_tlast,
  input  logic         desc_tvalid,
  output logic         desc_tready,

  // NOC PORT
  output logic [127:0] noc_flit,
  output logic [2:0]   noc_kind,
  output logic         noc_valid,
  input  logic         noc_credit,

  // SUBMISSION ENTRIES
  output logic [255:0] sqe_tdata,
  output logic [15:0]  sqe_tuser,
  output logic         sqe_tlast,
  output logic         sqe_tvalid,
  input  logic         sqe_tready,

  // PRP LIST READ SLAVE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  prp_araddr,          // bits 63:21 are not decoded
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   prp_arlen,
  input  logic [2:0]   prp_arsize,
  input  logic [1:0]   prp_arburst,
  input  logic [7:0]   prp_arid,
  input  logic         prp_arvalid,
  output logic         prp_arready,
  output logic [255:0] prp_rdata,
  output logic [1:0]   prp_rresp,
  output logic         prp_rlast,
  output logic [7:0]   prp_rid,
  output logic         prp_rvalid,
  input  logic         prp_rready,

  // COMPLETION ENTRIES
  input  logic [127:0] cqe_tdata,
  input  logic         cqe_tvalid,
  output logic         cqe_tready,

  // TEST
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,             // chains are stitched in the layout flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic         core_reset_synced;
  logic         pcie_reset_synced;
  logic         core_rst;
  logic         pcie_rst;
  logic         core_open;
  logic         core_clear;
  logic         pcie_open;
  logic         pcie_clear;
  logic         pcie_drained;
  logic         reads_drained;
  logic         entry_started;
  logic         ingress_open;
  logic         noc_open;
  logic         xlat_run;
  logic         xlat_idle;
  logic [7:0]   epoch;
  logic         walk_start;
  logic         walk_busy;

  logic         sq_valid;
  logic         sq_ready;
  logic [511:0] sq_entry;
  logic [15:0]  sq_sqid;

  logic         punt_valid;
  logic         punt_ready;
  logic [7:0]   punt_reason;
  logic [4:0]   punt_queue;
  logic [15:0]  punt_head;
  logic [4:0]   punt_count;
  logic [7:0]   punt_total;
  logic [4:0]   punt_rd_index;
  logic [127:0] punt_rd_desc;
  logic [127:0] punt_rd_header;
  logic         punt_done;

  logic         event_valid;
  logic         event_ready;
  logic [4:0]   event_queue;
  logic [15:0]  event_field;

  logic         op_valid;
  logic         op_ready;
  logic         op_kind;
  logic [4:0]   op_queue;
  logic [15:0]  op_head;
  logic [31:0]  op_length;
  logic [63:0]  op_base;
  logic [3:0]   op_log2;
  logic [15:0]  op_index;

  logic [4:0]   ring_rd_queue;
  logic [63:0]  ring_rd_base;
  logic [3:0]   ring_rd_log2;
  logic [15:0]  ring_rd_index;
  logic         ring_wr_en;
  logic [4:0]   ring_wr_queue;
  logic [63:0]  ring_wr_base;
  logic [3:0]   ring_wr_log2;
  logic [15:0]  ring_wr_index;
  logic         index_wr_en;
  logic [4:0]   index_wr_queue;
  logic [15:0]  index_wr_value;

  logic         tag_free_valid;
  logic [7:0]   tag_free;
  logic [255:0] tag_busy;
  logic         list_free_valid;
  logic [5:0]   list_free;
  logic [63:0]  list_busy;

  logic         ctx_rd_en;
  logic [7:0]   ctx_rd_tag;
  logic [127:0] ctx_rd_data;

  logic         pool_wr_en;
  logic [5:0]   pool_wr_list;
  logic [1:0]   pool_wr_row;
  logic [3:0]   pool_wr_mask;
  logic [255:0] pool_wr_data;
  logic         pool_rd_req;
  logic [7:0]   pool_rd_addr;
  logic         pool_rd_grant;
  logic [255:0] pool_rd_data;

  logic         cqe_valid;
  logic [127:0] cqe_data;
  logic         cqe_pop;

  // RESETS AND FLUSH
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst       (core_reset_synced)
  );

  reset_sync u_pcie_reset (
    .clk       (pcie_clk),
    .rst_n_pin (pcie_rst_n),
    .rst       (pcie_reset_synced)
  );

  assign pcie_drained = reads_drained && !entry_started;

  reset_control u_reset (
    .core_clk          (core_clk),
    .core_reset_synced (core_reset_synced),
    .core_rst          (core_rst),
    .core_open         (core_open),
    .core_clear        (core_clear),
    .ingress_open      (ingress_open),
    .noc_open          (noc_open),
    .xlat_run          (xlat_run),
    .xlat_idle         (xlat_idle),
    .epoch             (epoch),
    .walk_start        (walk_start),
    .walk_busy         (walk_busy),
    .pcie_clk          (pcie_clk),
    .pcie_reset_synced (pcie_reset_synced),
    .pcie_rst          (pcie_rst),
    .pcie_open         (pcie_open),
    .pcie_clear        (pcie_clear),
    .pcie_drained      (pcie_drained)
  );

  // REQUEST SIDE
  request_path #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_request (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .desc_tdata      (desc_tdata),
    .desc_tuser      (desc_tuser),
    .desc_tlast      (desc_tlast),
    .desc_tvalid     (desc_tvalid),
    .desc_tready     (desc_tready),
    .ingress_open    (ingress_open),
    .xlat_run        (xlat_run),
    .epoch           (epoch),
    .xlat_idle       (xlat_idle),
    .sq_valid        (sq_valid),
    .sq_ready        (sq_ready),
    .sq_entry        (sq_entry),
    .sq_sqid         (sq_sqid),
    .punt_valid      (punt_valid),
    .punt_ready      (punt_ready),
    .punt_reason     (punt_reason),
    .punt_queue      (punt_queue),
    .punt_head       (punt_head),
    .punt_count      (punt_count),
    .punt_total      (punt_total),
    .punt_rd_index   (punt_rd_index),
    .punt_rd_desc    (punt_rd_desc),
    .punt_rd_header  (punt_rd_header),
    .punt_done       (punt_done),
    .event_valid     (event_valid),
    .event_ready     (event_ready),
    .event_queue     (event_queue),
    .event_field     (event_field),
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
    .list_busy       (list_busy),
    .ctx_rd_en       (ctx_rd_en),
    .ctx_rd_tag      (ctx_rd_tag),
    .ctx_rd_data     (ctx_rd_data),
    .pool_wr_en      (pool_wr_en),
    .pool_wr_list    (pool_wr_list),
    .pool_wr_row     (pool_wr_row),
    .pool_wr_mask    (pool_wr_mask),
    .pool_wr_data    (pool_wr_data)
  );

  sq_buffer u_sq_buffer (
    .scan_en       (scan_en),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .core_open     (core_open),
    .core_clear    (core_clear),
    .sq_valid      (sq_valid),
    .sq_ready      (sq_ready),
    .sq_entry      (sq_entry),
    .sq_sqid       (sq_sqid),
    .pcie_clk      (pcie_clk),
    .pcie_rst      (pcie_rst),
    .pcie_open     (pcie_open),
    .pcie_clear    (pcie_clear),
    .entry_started (entry_started),
    .sqe_tdata     (sqe_tdata),
    .sqe_tuser     (sqe_tuser),
    .sqe_tlast     (sqe_tlast),
    .sqe_tvalid    (sqe_tvalid),
    .sqe_tready    (sqe_tready)
  );

  prp_pool u_prp_pool (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .pool_wr_en   (pool_wr_en),
    .pool_wr_list (pool_wr_list),
    .pool_wr_row  (pool_wr_row),
    .pool_wr_mask (pool_wr_mask),
    .pool_wr_data (pool_wr_data),
    .rd_req       (pool_rd_req),
    .rd_addr      (pool_rd_addr),
    .rd_grant     (pool_rd_grant),
    .rd_data      (pool_rd_data)
  );

  prp_read_slave u_prp_read (
    .scan_en       (scan_en),
    .pcie_clk      (pcie_clk),
    .pcie_rst      (pcie_rst),
    .pcie_open     (pcie_open),
    .pcie_clear    (pcie_clear),
    .pcie_drained  (reads_drained),
    .prp_araddr    (prp_araddr[20:0]),
    .prp_arlen     (prp_arlen),
    .prp_arsize    (prp_arsize),
    .prp_arburst   (prp_arburst),
    .prp_arid      (prp_arid),
    .prp_arvalid   (prp_arvalid),
    .prp_arready   (prp_arready),
    .prp_rdata     (prp_rdata),
    .prp_rresp     (prp_rresp),
    .prp_rlast     (prp_rlast),
    .prp_rid       (prp_rid),
    .prp_rvalid    (prp_rvalid),
    .prp_rready    (prp_rready),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .core_open     (core_open),
    .core_clear    (core_clear),
    .epoch         (epoch),
    .list_busy     (list_busy),
    .pool_rd_req   (pool_rd_req),
    .pool_rd_addr  (pool_rd_addr),
    .pool_rd_grant (pool_rd_grant),
    .pool_rd_data  (pool_rd_data)
  );

  // COMPLETION SIDE
  cqe_crossing u_cqe_crossing (
    .scan_en    (scan_en),
    .pcie_clk   (pcie_clk),
    .pcie_rst   (pcie_rst),
    .pcie_open  (pcie_open),
    .pcie_clear (pcie_clear),
    .cqe_tdata  (cqe_tdata),
    .cqe_tvalid (cqe_tvalid),
    .cqe_tready (cqe_tready),
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .core_open  (core_open),
    .core_clear (core_clear),
    .cqe_valid  (cqe_valid),
    .cqe_data   (cqe_data),
    .cqe_pop    (cqe_pop)
  );

  completion_path #(
    .NUM_QUEUES  (NUM_QUEUES),
    .NOC_CREDITS (NOC_CREDITS)
  ) u_completion (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .noc_flit        (noc_flit),
    .noc_kind        (noc_kind),
    .noc_valid       (noc_valid),
    .noc_credit      (noc_credit),
    .cqe_valid       (cqe_valid),
    .cqe_data        (cqe_data),
    .cqe_pop         (cqe_pop),
    .noc_open        (noc_open),
    .epoch           (epoch),
    .walk_start      (walk_start),
    .walk_busy       (walk_busy),
    .punt_valid      (punt_valid),
    .punt_ready      (punt_ready),
    .punt_reason     (punt_reason),
    .punt_queue      (punt_queue),
    .punt_head       (punt_head),
    .punt_count      (punt_count),
    .punt_total      (punt_total),
    .punt_rd_index   (punt_rd_index),
    .punt_rd_desc    (punt_rd_desc),
    .punt_rd_header  (punt_rd_header),
    .punt_done       (punt_done),
    .event_valid     (event_valid),
    .event_ready     (event_ready),
    .event_queue     (event_queue),
    .event_field     (event_field),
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
    .ctx_rd_data     (ctx_rd_data)
  );

  // SCAN
  // Scan chains are stitched after placement, so scan_in has no load in the RTL.
  assign scan_out = '0;

endmodule
