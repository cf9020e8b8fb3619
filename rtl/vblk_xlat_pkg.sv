// Shared widths and encodings of the translator.
package vblk_xlat_pkg;

  // PACKET KINDS ON desc_tuser
  localparam logic [1:0] KIND_CHAIN    = 2'd0;
  localparam logic [1:0] KIND_CONFIG   = 2'd1;
  localparam logic [1:0] KIND_FW_CPL   = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // CONFIGURATION OPERATIONS
  localparam logic [7:0] CFG_QUEUE  = 8'd1;
  localparam logic [7:0] CFG_WINDOW = 8'd2;

  // VIRTIO
  localparam logic [31:0] VIRTIO_T_IN    = 32'd0;
  localparam logic [31:0] VIRTIO_T_OUT   = 32'd1;
  localparam logic [31:0] VIRTIO_T_FLUSH = 32'd4;
  localparam logic [7:0]  VIRTIO_S_OK     = 8'd0;
  localparam logic [7:0]  VIRTIO_S_IOERR  = 8'd1;
  localparam logic [7:0]  VIRTIO_S_UNSUPP = 8'd2;
  localparam int unsigned DESC_F_NEXT     = 0;
  localparam int unsigned DESC_F_WRITE    = 1;
  localparam int unsigned DESC_F_INDIRECT = 2;

  // NVME OPCODES
  localparam logic [7:0] NVME_FLUSH = 8'h00;
  localparam logic [7:0] NVME_WRITE = 8'h01;
  localparam logic [7:0] NVME_READ  = 8'h02;

  // PUNT AND EVENT REASONS
  localparam logic [7:0] PUNT_TYPE       = 8'd1;
  localparam logic [7:0] PUNT_HEADER     = 8'd2;
  localparam logic [7:0] PUNT_STATUS     = 8'd3;
  localparam logic [7:0] PUNT_DIRECTION  = 8'd4;
  localparam logic [7:0] PUNT_TOO_LONG   = 8'd5;
  localparam logic [7:0] PUNT_PRP_ALIGN  = 8'd6;
  localparam logic [7:0] PUNT_BLOCK      = 8'd7;
  localparam logic [7:0] PUNT_DISABLED   = 8'd8;
  localparam logic [7:0] EVENT_STALE     = 8'd1;
  localparam logic [7:0] EVENT_NOT_OWNED = 8'd2;
  localparam logic [7:0] EVENT_MALFORMED = 8'd3;

  // NOC FLIT KINDS
  localparam logic [2:0] NOC_WRITE1   = 3'd1;
  localparam logic [2:0] NOC_WRITE2   = 3'd2;
  localparam logic [2:0] NOC_WRITE8   = 3'd3;
  localparam logic [2:0] NOC_MSG_HEAD = 3'd4;
  localparam logic [2:0] NOC_MSG_BODY = 3'd5;
  localparam logic [7:0] MSG_PUNT  = 8'd1;
  localparam logic [7:0] MSG_EVENT = 8'd2;

  // SIZES
  localparam int unsigned QUEUE_BITS  = 5;
  localparam int unsigned NUM_TAGS    = 256;
  localparam int unsigned NUM_LISTS   = 64;
  localparam int unsigned LIST_SIZE   = 16;
  localparam int unsigned SLOT_DESCS  = 19;
  localparam int unsigned SQ_ENTRIES  = 64;

  // CONTEXT WORD (context SRAM, 128 bits)
  localparam int unsigned CTX_QUEUE_LSB  = 0;    // 5 bits
  localparam int unsigned CTX_HEAD_LSB   = 5;    // 16 bits
  localparam int unsigned CTX_STATUS_LSB = 21;   // 64 bits, status descriptor address
  localparam int unsigned CTX_LENGTH_LSB = 85;   // 17 bits, data length in bytes
  localparam int unsigned CTX_LISTV_BIT  = 102;  // a PRP list is held
  localparam int unsigned CTX_LIST_LSB   = 103;  // 6 bits
  localparam int unsigned CTX_TYPE_LSB   = 109;  // 2 bits: 0 read, 1 write, 2 flush

  // COMPLETION PIPELINE OPERATIONS FROM THE TRANSLATOR
  localparam logic OP_RING_SET = 1'b0;
  localparam logic OP_FW_CPL   = 1'b1;

endpackage
