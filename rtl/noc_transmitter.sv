// Sends completion writes and firmware messages on the credit-based NoC port.
module noc_transmitter
  import vblk_xlat_pkg::*;
#(
  parameter int unsigned NOC_CREDITS = 8,
  parameter int unsigned QUEUE_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // NOC PINS
  output logic [127:0] noc_flit,
  output logic [2:0]   noc_kind,
  output logic         noc_valid,
  input  logic         noc_credit,
  input  logic         noc_open,

  // COMPLETION WRITES FROM THE PIPELINE
  input  logic         write_valid,
  input  logic [1:0]   write_kind,
  input  logic [127:0] write_flit,
  input  logic [1:0]   write_reserve,
  output logic [$clog2(QUEUE_DEPTH+1)-1:0] write_room,

  // DROPPED COMPLETIONS FROM THE PIPELINE
  input  logic         drop_valid,
  output logic         drop_ready,
  input  logic         drop_stale,
  input  logic [15:0]  drop_cid,
  input  logic [63:0]  drop_high,

  // PUNTS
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

  // MALFORMED PACKET EVENTS
  input  logic         event_valid,
  output logic         event_ready,
  input  logic [4:0]   event_queue,
  input  logic [15:0]  event_field
);

  localparam int unsigned CREDIT_BITS = $clog2(NOC_CREDITS + 1);

  // COMPLETION FLIT QUEUE
  logic         queue_valid;
  logic [1:0]   queue_kind;
  logic [127:0] queue_flit;
  logic         queue_push;
  logic         queue_pop;
  logic         send_write;

  flit_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_flit_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (queue_push),
    .push_kind  (write_kind),
    .push_flit  (write_flit),
    .head_valid (queue_valid),
    .head_kind  (queue_kind),
    .head_flit  (queue_flit),
    .pop        (queue_pop),
    .reserve    (write_reserve),
    .sent       (send_write),
    .room       (write_room)
  );

  // MESSAGES
  logic         message_valid;
  logic         message_head;
  logic         message_last;
  logic [127:0] message_flit;
  logic         send_message;

  message_formatter u_message_formatter (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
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
    .event_field    (event_field),
    .drop_valid     (drop_valid),
    .drop_ready     (drop_ready),
    .drop_stale     (drop_stale),
    .drop_cid       (drop_cid),
    .drop_high      (drop_high),
    .message_valid  (message_valid),
    .message_head   (message_head),
    .message_last   (message_last),
    .message_flit   (message_flit),
    .message_sent   (send_message)
  );

  // CREDITS
  // noc_credit is registered at the pin and counted one cycle later. The register is held
  // clear in reset, so credits returned then are ignored.
  logic                   credit_returned;
  logic [CREDIT_BITS-1:0] credits;
  logic                   can_send;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_returned <= 1'b0;
      credits <= CREDIT_BITS'(NOC_CREDITS);
    end else begin
      credit_returned <= noc_credit;
      credits <= credits - CREDIT_BITS'(send_write || send_message) + CREDIT_BITS'(credit_returned);
    end
  end

  assign can_send = noc_open && credits != '0;

  // PORT CHOICE
  // Completion writes go first, but a message once started is sent whole.
  logic message_active;
  logic write_ready;

  assign write_ready = queue_valid || write_valid;
  assign send_write = can_send && !message_active && write_ready;
  assign send_message = can_send && message_valid && (message_active || !write_ready);
  assign queue_pop = send_write && queue_valid;
  assign queue_push = write_valid && !(send_write && !queue_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      message_active <= 1'b0;
    end else if (send_message) begin
      message_active <= !message_last;
    end
  end

  // OUTPUT REGISTERS
  logic flit_clk;

  clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (send_write || send_message),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (send_message) begin
      noc_flit <= message_flit;
    end else if (queue_valid) begin
      noc_flit <= queue_flit;
    end else begin
      noc_flit <= write_flit;
    end
  end

  // The kind is cleared in reset, so the sideband is never unknown while noc_valid is low.
  always_ff @(posedge clk) begin
    if (rst) begin
      noc_valid <= 1'b0;
      noc_kind <= '0;
    end else begin
      noc_valid <= send_write || send_message;
      if (send_message) begin
        noc_kind <= message_head ? NOC_MSG_HEAD : NOC_MSG_BODY;
      end else if (send_write) begin
        noc_kind <= {1'b0, queue_valid ? queue_kind : write_kind};
      end
    end
  end

  // CREDIT CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (credits <= CREDIT_BITS'(NOC_CREDITS));
      assert (!(send_write || send_message) || credits != '0);
    end
  end

endmodule
