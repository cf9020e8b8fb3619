// pcie side of the PRP list read slave, which takes and tracks reads and sends their beats in order.
module prp_read_port (
  input  logic         clk,                 // pcie_clk
  input  logic         rst,
  input  logic         scan_en,
  input  logic         open,                // low: no read taken, owed beats end as SLVERR
  output logic         drained,             // no read owes a beat

  // AR PINS
  input  logic [20:0]  prp_araddr,          // bits 63:21 are not decoded
  input  logic [7:0]   prp_arlen,
  input  logic [2:0]   prp_arsize,
  input  logic [1:0]   prp_arburst,
  input  logic [7:0]   prp_arid,
  input  logic         prp_arvalid,
  output logic         prp_arready,

  // READ REQUEST CROSSING
  output logic         ar_push,
  output logic [33:0]  ar_data,

  // READ DATA CROSSING HEAD
  input  logic         r_valid,
  input  logic [256:0] r_data,              // {error, data}
  output logic         r_pop,

  // R PINS
  output logic [255:0] prp_rdata,
  output logic [1:0]   prp_rresp,
  output logic         prp_rlast,
  output logic [7:0]   prp_rid,
  output logic         prp_rvalid,
  input  logic         prp_rready
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic [15:0] track [8];                   // {id, len} of each accepted read, in order
  logic [2:0]  track_head;
  logic [2:0]  track_tail;
  logic [3:0]  outstanding;
  logic [3:0]  outstanding_next;
  logic [7:0]  beat_count;
  logic [7:0]  head_id;
  logic [7:0]  head_len;
  logic        head_last;
  logic        load;
  logic        beat_clk;

  // READ ACCEPT
  // The crossing storage and the tracking entry take the pins at the accepting edge. Eight reads
  // at most are tracked, and the crossing holds eight, so it never fills.
  assign ar_push = prp_arvalid && prp_arready;
  assign ar_data = {prp_araddr, prp_arlen, prp_arsize, prp_arburst};

  for (genvar entry = 0; entry < 8; entry++) begin : g_track
    logic        entry_clk;
    logic [15:0] entry_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (ar_push && (track_tail == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {prp_arid, prp_arlen};
    end

    assign track[entry] = entry_data;
  end

  assign outstanding_next = outstanding + 4'(ar_push) - 4'(load && head_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      track_head <= '0;
      track_tail <= '0;
      outstanding <= '0;
      prp_arready <= 1'b0;
    end else begin
      track_head <= track_head + 3'(load && head_last);
      track_tail <= track_tail + 3'(ar_push);
      outstanding <= outstanding_next;
      prp_arready <= open && (outstanding_next != 4'd8);
    end
  end

  assign drained = (outstanding == 4'd0);

  // BEAT SELECTION
  // While open, beats come from the crossing in the order of the reads. While closed, every
  // owed beat is sent as SLVERR with zero data and the crossing is left to the flush.
  assign head_id = track[track_head][15:8];
  assign head_len = track[track_head][7:0];
  assign head_last = (beat_count == head_len);
  assign load = (!prp_rvalid || prp_rready) && !drained && (r_valid || !open);
  assign r_pop = load && open;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      prp_rvalid <= 1'b0;
      prp_rlast <= 1'b0;
    end else begin
      if (load) begin
        beat_count <= head_last ? 8'd0 : beat_count + 8'd1;
        prp_rlast <= head_last;
      end
      if (load) begin
        prp_rvalid <= 1'b1;
      end else if (prp_rready) begin
        prp_rvalid <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTERS
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (open && !r_data[256]) begin
      prp_rdata <= r_data[255:0];
      prp_rresp <= RESP_OKAY;
    end else begin
      prp_rdata <= '0;
      prp_rresp <= RESP_SLVERR;
    end
    prp_rid <= head_id;
  end

endmodule
