// Builds punt and event messages for the firmware, one flit at a time, from a staging register.
module message_formatter
  import vblk_xlat_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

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
  input  logic [15:0]  event_field,

  // DROPPED COMPLETIONS
  input  logic         drop_valid,
  output logic         drop_ready,
  input  logic         drop_stale,         // epoch differs, else the tag is not outstanding
  input  logic [15:0]  drop_cid,
  input  logic [63:0]  drop_high,          // completion entry bits 127:64

  // NEXT MESSAGE FLIT
  output logic         message_valid,
  output logic         message_head,
  output logic         message_last,
  output logic [127:0] message_flit,
  input  logic         message_sent
);

  // DROPPED COMPLETION REGISTER
  logic        drop_held;
  logic        held_stale;
  logic [15:0] held_cid;
  logic [63:0] held_high;
  logic        drop_clk;
  logic        drop_take;
  logic        drop_grant;

  assign drop_ready = !drop_held;
  assign drop_take = drop_valid && !drop_held;

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_take),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    held_stale <= drop_stale;
    held_cid <= drop_cid;
    held_high <= drop_high;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_held <= 1'b0;
    end else if (drop_take) begin
      drop_held <= 1'b1;
    end else if (drop_grant) begin
      drop_held <= 1'b0;
    end
  end

  // SOURCE CHOICE
  // The three sources take turns, so a stream of dropped completions cannot hold back punts.
  localparam int unsigned SOURCE_PUNT = 0;
  localparam int unsigned SOURCE_EVENT = 1;
  localparam int unsigned SOURCE_DROP = 2;

  logic [2:0] request;
  logic [2:0] grant;
  logic [1:0] turn;
  logic       slot_free;
  logic       load_head;
  logic       load_body;

  assign request = {drop_held, event_valid, punt_valid};
  // A new head is taken only into an empty register, which keeps the port choice out of the
  // ready outputs at the cost of one idle cycle between two messages.
  assign slot_free = !message_valid;
  assign load_head = slot_free && request != '0;
  assign load_body = message_sent && !message_last;

  logic [2:0] rotated;

  // The request vector is rotated so that the source whose turn it is comes first.
  always_comb begin
    case (turn)
      2'd1:    rotated = {request[0], request[2], request[1]};
      2'd2:    rotated = {request[1], request[0], request[2]};
      default: rotated = request;
    endcase
  end

  always_comb begin
    grant = '0;
    if (slot_free) begin
      for (int step = 2; step >= 0; step--) begin
        if (rotated[step]) begin
          grant = '0;
          grant[(int'(turn) + step) % 3] = 1'b1;
        end
      end
    end
  end

  assign punt_ready = grant[SOURCE_PUNT];
  assign event_ready = grant[SOURCE_EVENT];
  assign drop_grant = grant[SOURCE_DROP];

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
    end else if (grant[SOURCE_PUNT]) begin
      turn <= 2'(SOURCE_EVENT);
    end else if (grant[SOURCE_EVENT]) begin
      turn <= 2'(SOURCE_DROP);
    end else if (grant[SOURCE_DROP]) begin
      turn <= 2'(SOURCE_PUNT);
    end
  end

  // HEAD FLITS
  logic [127:0] punt_flit;
  logic [127:0] event_flit;
  logic [127:0] drop_flit;
  logic [127:0] head_flit;

  always_comb begin
    punt_flit = '0;
    punt_flit[7:0] = MSG_PUNT;
    punt_flit[15:8] = punt_reason;
    punt_flit[20:16] = punt_queue;
    punt_flit[31:24] = 8'(punt_count) + 8'd1;
    punt_flit[47:32] = punt_head;
    punt_flit[55:48] = 8'(punt_count);
    punt_flit[63:56] = punt_total;

    event_flit = '0;
    event_flit[7:0] = MSG_EVENT;
    event_flit[15:8] = EVENT_MALFORMED;
    event_flit[20:16] = event_queue;
    event_flit[47:32] = event_field;

    drop_flit = '0;
    drop_flit[7:0] = MSG_EVENT;
    drop_flit[15:8] = held_stale ? EVENT_STALE : EVENT_NOT_OWNED;
    drop_flit[47:32] = held_cid;
    drop_flit[127:64] = held_high;
  end

  always_comb begin
    head_flit = punt_flit;
    if (grant[SOURCE_EVENT]) begin
      head_flit = event_flit;
    end
    if (grant[SOURCE_DROP]) begin
      head_flit = drop_flit;
    end
  end

  // PUNT BODY
  // The chain buffer read is long, so the row index comes from a register and the row is
  // taken straight into the message register, one body flit a cycle at most.
  logic [4:0] body_left;
  logic       header_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      body_left <= '0;
      header_next <= 1'b0;
      punt_rd_index <= '0;
      punt_done <= 1'b0;
    end else begin
      punt_done <= load_body && body_left == 5'd1;
      if (load_head) begin
        body_left <= grant[SOURCE_PUNT] ? punt_count + 5'd1 : '0;
        header_next <= 1'b1;
        punt_rd_index <= '0;
      end else if (load_body) begin
        body_left <= body_left - 5'd1;
        header_next <= 1'b0;
        if (!header_next) begin
          punt_rd_index <= punt_rd_index + 5'd1;
        end
      end
    end
  end

  // MESSAGE REGISTER
  logic message_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      message_valid <= 1'b0;
      message_head <= 1'b0;
      message_last <= 1'b0;
    end else if (load_head) begin
      message_valid <= 1'b1;
      message_head <= 1'b1;
      message_last <= !grant[SOURCE_PUNT];
    end else if (load_body) begin
      message_head <= 1'b0;
      message_last <= body_left == 5'd1;
    end else if (message_sent) begin
      message_valid <= 1'b0;
    end
  end

  clock_gate u_message_gate (
    .clk         (clk),
    .enable      (load_head || load_body),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  always_ff @(posedge message_clk) begin
    if (load_head) begin
      message_flit <= head_flit;
    end else if (header_next) begin
      message_flit <= punt_rd_header;
    end else begin
      message_flit <= punt_rd_desc;
    end
  end

endmodule
