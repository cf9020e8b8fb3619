// Domain resets, crossing flush handshake, epoch and port opening for both clock domains.
module reset_control (
  // CORE DOMAIN
  input  logic       core_clk,
  input  logic       core_reset_synced,     // from the core reset synchronizer
  output logic       core_rst,              // held at least eight cycles after the pin rises
  output logic       core_open,             // crossings and core-side units may move
  output logic       core_clear,            // core-side crossing pointers and the SQ buffer
  output logic       ingress_open,
  output logic       noc_open,
  output logic       xlat_run,
  input  logic       xlat_idle,
  output logic [7:0] epoch,                 // core copy
  output logic       walk_start,
  input  logic       walk_busy,

  // PCIE DOMAIN
  input  logic       pcie_clk,
  input  logic       pcie_reset_synced,     // from the pcie reset synchronizer
  output logic       pcie_rst,              // one cycle behind the synchronizer
  output logic       pcie_open,
  output logic       pcie_clear,
  input  logic       pcie_drained           // no read owes a beat, no entry half sent
);

  // A cleared pointer must have passed its synchronizer before the far side sees the handshake
  // edge that follows the clear, so each side waits two of its own cycles between the two.
  localparam int unsigned SETTLE = 2;

  // Port ready registers follow the open signals one cycle late, so a closing responder waits
  // this many cycles before it trusts its drained signal.
  localparam int unsigned CLOSE_WAIT = 3;

  // The core domain stays in reset this long after the synchronizer releases it, so that the
  // pcie side has seen the core request rise and its own acknowledge fall before the core acts.
  localparam int unsigned CORE_HOLD = 8;

  typedef enum logic [1:0] {
    REQ_WAIT_ACK,
    REQ_SETTLE,
    REQ_WAIT_LOW,
    REQ_DONE
  } requester_t;

  typedef enum logic [2:0] {
    RESP_IDLE,
    RESP_CLOSE,
    RESP_SETTLE,
    RESP_ACKED,
    RESP_WALK_START,
    RESP_WALK
  } responder_t;

  logic       core_req;
  logic       core_ack;
  logic       pcie_req;
  logic       pcie_ack;
  logic [7:0] pcie_epoch;

  // CORE RESET HOLD
  logic [3:0] core_hold_count;

  always_ff @(posedge core_clk) begin
    if (core_reset_synced) begin
      core_hold_count <= 4'(CORE_HOLD);
      core_rst <= 1'b1;
    end else begin
      if (core_hold_count != 4'd0) begin
        core_hold_count <= core_hold_count - 4'd1;
      end
      core_rst <= (core_hold_count != 4'd0);
    end
  end

  // HANDSHAKE CROSSINGS
  // Request and acknowledge of a domain cross as one 2-bit value, which is taken only when two
  // samples in a row agree, so a reset that moves both bits is never seen half done. None of
  // these registers is on a reset, so a domain leaving reset sees the other side at once.
  logic [1:0] core_pair_synced;
  logic [1:0] core_pair_last;
  logic [1:0] core_pair_seen;               // {pcie_req, pcie_ack} as the core sees them
  logic [1:0] pcie_pair_synced;
  logic [1:0] pcie_pair_last;
  logic [1:0] pcie_pair_seen;               // {core_req, core_ack} as the pcie side sees them

  sync_cell #(.WIDTH(2)) u_pcie_pair_sync (
    .clk (core_clk),
    .d   ({pcie_req, pcie_ack}),
    .q   (core_pair_synced)
  );

  always_ff @(posedge core_clk) begin
    core_pair_last <= core_pair_synced;
    if (core_pair_synced == core_pair_last) begin
      core_pair_seen <= core_pair_synced;
    end
  end

  sync_cell #(.WIDTH(2)) u_core_pair_sync (
    .clk (pcie_clk),
    .d   ({core_req, core_ack}),
    .q   (pcie_pair_synced)
  );

  always_ff @(posedge pcie_clk) begin
    pcie_pair_last <= pcie_pair_synced;
    if (pcie_pair_synced == pcie_pair_last) begin
      pcie_pair_seen <= pcie_pair_synced;
    end
  end

  // The epoch changes only before the pcie acknowledge rises, and it has passed its synchronizer
  // by the time the core sees that edge.
  logic [7:0] epoch_synced;

  sync_cell #(.WIDTH(8)) u_epoch_sync (
    .clk (core_clk),
    .d   (pcie_epoch),
    .q   (epoch_synced)
  );

  // CORE REQUESTER
  requester_t core_requester;
  requester_t core_requester_next;
  logic [1:0] core_requester_count;

  always_comb begin
    core_requester_next = core_requester;
    case (core_requester)
      REQ_WAIT_ACK: begin
        if (core_pair_seen[0]) begin
          core_requester_next = REQ_SETTLE;
        end
      end
      REQ_SETTLE: begin
        if (core_requester_count == 2'(SETTLE - 1)) begin
          core_requester_next = REQ_WAIT_LOW;
        end
      end
      REQ_WAIT_LOW: begin
        if (!core_pair_seen[0]) begin
          core_requester_next = REQ_DONE;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_requester <= REQ_WAIT_ACK;
      core_requester_count <= '0;
      core_req <= 1'b1;
    end else begin
      core_requester <= core_requester_next;
      core_requester_count <= (core_requester == REQ_SETTLE) ? core_requester_count + 2'd1 : 2'd0;
      if (core_requester_next == REQ_WAIT_LOW) begin
        core_req <= 1'b0;
      end
    end
  end

  // CORE RESPONDER
  responder_t core_responder;
  responder_t core_responder_next;
  logic [1:0] core_responder_count;
  logic       core_drained;

  assign core_drained = (core_responder_count == 2'(CLOSE_WAIT)) && xlat_idle;

  always_comb begin
    core_responder_next = core_responder;
    case (core_responder)
      RESP_IDLE: begin
        if (core_pair_seen[1]) begin
          core_responder_next = RESP_CLOSE;
        end
      end
      RESP_CLOSE: begin
        if (core_drained) begin
          core_responder_next = RESP_SETTLE;
        end
      end
      RESP_SETTLE: begin
        if (core_responder_count == 2'(SETTLE - 1)) begin
          core_responder_next = RESP_ACKED;
        end
      end
      RESP_ACKED: begin
        if (!core_pair_seen[1]) begin
          core_responder_next = RESP_WALK_START;
        end
      end
      RESP_WALK_START: begin
        if (core_pair_seen[1]) begin
          core_responder_next = RESP_CLOSE;
        end else if (!walk_busy) begin
          core_responder_next = RESP_WALK;
        end
      end
      default: begin
        if (core_pair_seen[1]) begin
          core_responder_next = RESP_CLOSE;
        end else if (!walk_start && !walk_busy) begin
          core_responder_next = RESP_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_responder <= RESP_IDLE;
      core_responder_count <= '0;
      core_ack <= 1'b0;
      walk_start <= 1'b0;
    end else begin
      core_responder <= core_responder_next;
      if (core_responder_next != core_responder) begin
        core_responder_count <= '0;
      end else if (core_responder_count != 2'(CLOSE_WAIT)) begin
        core_responder_count <= core_responder_count + 2'd1;
      end
      core_ack <= (core_responder_next == RESP_ACKED);
      walk_start <= (core_responder == RESP_WALK_START) && (core_responder_next == RESP_WALK);
    end
  end

  // CORE CLEAR, EPOCH AND PORTS
  // The clear is made at the edge at which the controller moves, so it always leads the
  // handshake edge that follows it by the settle time.
  assign core_clear = ((core_requester == REQ_WAIT_ACK) && core_pair_seen[0])
                   || ((core_responder == RESP_CLOSE) && core_drained);

  // The epoch is copied at the end of every flush, as requester and as responder.
  always_ff @(posedge core_clk) begin
    if ((core_requester == REQ_WAIT_ACK) && core_pair_seen[0]) begin
      epoch <= epoch_synced;
    end else if ((core_responder == RESP_ACKED) && !core_pair_seen[1]) begin
      epoch <= epoch_synced;
    end
  end

  logic core_open_state;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_open_state <= 1'b0;
      xlat_run <= 1'b0;
    end else begin
      core_open_state <= (core_requester_next == REQ_DONE) && (core_responder_next == RESP_IDLE
                                                         || core_responder_next == RESP_WALK_START
                                                         || core_responder_next == RESP_WALK);
      xlat_run <= (core_requester_next == REQ_DONE) && (core_responder_next == RESP_IDLE);
    end
  end

  // The ports close on the synchronizer's output, one cycle before the core logic enters reset,
  // so no transfer is taken by logic that is already in reset.
  assign core_open = core_open_state && !core_reset_synced;
  assign ingress_open = core_open;
  assign noc_open = core_open;

  // PCIE REQUESTER
  requester_t pcie_requester;
  requester_t pcie_requester_next;
  logic [1:0] pcie_requester_count;

  always_comb begin
    pcie_requester_next = pcie_requester;
    case (pcie_requester)
      REQ_WAIT_ACK: begin
        if (pcie_pair_seen[0]) begin
          pcie_requester_next = REQ_SETTLE;
        end
      end
      REQ_SETTLE: begin
        if (pcie_requester_count == 2'(SETTLE - 1)) begin
          pcie_requester_next = REQ_WAIT_LOW;
        end
      end
      REQ_WAIT_LOW: begin
        if (!pcie_pair_seen[0]) begin
          pcie_requester_next = REQ_DONE;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge pcie_clk) begin
    if (pcie_rst) begin
      pcie_requester <= REQ_WAIT_ACK;
      pcie_requester_count <= '0;
      pcie_req <= 1'b1;
    end else begin
      pcie_requester <= pcie_requester_next;
      pcie_requester_count <= (pcie_requester == REQ_SETTLE) ? pcie_requester_count + 2'd1 : 2'd0;
      if (pcie_requester_next == REQ_WAIT_LOW) begin
        pcie_req <= 1'b0;
      end
    end
  end

  // PCIE RESPONDER
  responder_t pcie_responder;
  responder_t pcie_responder_next;
  logic [1:0] pcie_responder_count;
  logic       pcie_finished;

  assign pcie_finished = (pcie_responder_count == 2'(CLOSE_WAIT)) && pcie_drained;

  always_comb begin
    pcie_responder_next = pcie_responder;
    case (pcie_responder)
      RESP_IDLE: begin
        if (pcie_pair_seen[1]) begin
          pcie_responder_next = RESP_CLOSE;
        end
      end
      RESP_CLOSE: begin
        if (pcie_finished) begin
          pcie_responder_next = RESP_SETTLE;
        end
      end
      RESP_SETTLE: begin
        if (pcie_responder_count == 2'(SETTLE - 1)) begin
          pcie_responder_next = RESP_ACKED;
        end
      end
      default: begin
        if (!pcie_pair_seen[1]) begin
          pcie_responder_next = RESP_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge pcie_clk) begin
    if (pcie_rst) begin
      pcie_responder <= RESP_IDLE;
      pcie_responder_count <= '0;
      pcie_ack <= 1'b0;
    end else begin
      pcie_responder <= pcie_responder_next;
      if (pcie_responder_next != pcie_responder) begin
        pcie_responder_count <= '0;
      end else if (pcie_responder_count != 2'(CLOSE_WAIT)) begin
        pcie_responder_count <= pcie_responder_count + 2'd1;
      end
      pcie_ack <= (pcie_responder_next == RESP_ACKED);
    end
  end

  // PCIE CLEAR, EPOCH AND PORTS
  assign pcie_clear = ((pcie_requester == REQ_WAIT_ACK) && pcie_pair_seen[0])
                   || ((pcie_responder == RESP_CLOSE) && pcie_finished);

  // The pcie side answers only requests of the core domain, so every answered flush is a core
  // reset and steps the epoch.
  always_ff @(posedge pcie_clk) begin
    if (pcie_rst) begin
      pcie_epoch <= '0;
    end else if ((pcie_responder == RESP_CLOSE) && pcie_finished) begin
      pcie_epoch <= pcie_epoch + 8'd1;
    end
  end

  // PCIE RESET DELAY
  // The pcie logic enters reset one cycle after the synchronizer, and its ports close on the
  // synchronizer's output, so no transfer is taken by logic that is already in reset.
  always_ff @(posedge pcie_clk) begin
    pcie_rst <= pcie_reset_synced;
  end

  logic pcie_open_state;

  always_ff @(posedge pcie_clk) begin
    if (pcie_rst) begin
      pcie_open_state <= 1'b0;
    end else begin
      pcie_open_state <= (pcie_requester_next == REQ_DONE) && (pcie_responder_next == RESP_IDLE);
    end
  end

  assign pcie_open = pcie_open_state && !pcie_reset_synced;

endmodule
