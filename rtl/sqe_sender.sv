// Sends each submission entry of the egress crossing as two beats on the sqe port.
module sqe_sender #(
  parameter int unsigned SQID_LSB = 416
) (
  input  logic         clk,                 // pcie_clk
  input  logic         rst,
  input  logic         scan_en,
  input  logic         open,

  // EGRESS CROSSING HEAD
  input  logic         head_valid,
  input  logic [511:0] head_entry,
  output logic         head_pop,

  output logic         entry_started,       // first beat loaded, second still owed

  // SQE PINS
  output logic [255:0] sqe_tdata,
  output logic [15:0]  sqe_tuser,
  output logic         sqe_tlast,
  output logic         sqe_tvalid,
  input  logic         sqe_tready
);

  logic         load;
  logic [255:0] high_half;
  logic         beat_clk;

  // BEAT SELECTION
  // A new entry starts only while the port is open. Its second beat is sent whatever happens
  // to the port, because the entry is still in the crossing until that beat is loaded.
  assign load = (!sqe_tvalid || sqe_tready) && (entry_started || (open && head_valid));
  assign head_pop = load && entry_started;
  assign high_half = {head_entry[511:SQID_LSB+16], 16'd0, head_entry[SQID_LSB-1:256]};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_started <= 1'b0;
      sqe_tvalid <= 1'b0;
      sqe_tlast <= 1'b0;
    end else begin
      if (load) begin
        entry_started <= !entry_started;
        sqe_tlast <= entry_started;
      end
      if (load) begin
        sqe_tvalid <= 1'b1;
      end else if (sqe_tready) begin
        sqe_tvalid <= 1'b0;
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
    sqe_tdata <= entry_started ? high_half : head_entry[255:0];
    sqe_tuser <= head_entry[SQID_LSB+15:SQID_LSB];
  end

endmodule
