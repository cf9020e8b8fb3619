// Shifts a known pattern through every scan chain of the stitched netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 256;         // bits checked at each scan output
  localparam real PERIOD_NS = 10.0;

  // PORTS
  logic core_clk = 0;
  logic pcie_clk = 0;
  logic core_rst_n = 1;
  logic pcie_rst_n = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;
  wire desc_tready;
  wire [127:0] noc_flit;
  wire [2:0] noc_kind;
  wire noc_valid;
  wire [255:0] sqe_tdata;
  wire [15:0] sqe_tuser;
  wire sqe_tlast;
  wire sqe_tvalid;
  wire prp_arready;
  wire [255:0] prp_rdata;
  wire [1:0] prp_rresp;
  wire prp_rlast;
  wire [7:0] prp_rid;
  wire prp_rvalid;
  wire cqe_tready;

  vblk_xlat dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pcie_clk    (pcie_clk),
    .pcie_rst_n  (pcie_rst_n),
    .desc_tdata  ('0),
    .desc_tuser  ('0),
    .desc_tlast  (1'b0),
    .desc_tvalid (1'b0),
    .desc_tready (desc_tready),
    .noc_flit    (noc_flit),
    .noc_kind    (noc_kind),
    .noc_valid   (noc_valid),
    .noc_credit  (1'b0),
    .sqe_tdata   (sqe_tdata),
    .sqe_tuser   (sqe_tuser),
    .sqe_tlast   (sqe_tlast),
    .sqe_tvalid  (sqe_tvalid),
    .sqe_tready  (1'b0),
    .prp_araddr  ('0),
    .prp_arlen   ('0),
    .prp_arsize  ('0),
    .prp_arburst ('0),
    .prp_arid    ('0),
    .prp_arvalid (1'b0),
    .prp_arready (prp_arready),
    .prp_rdata   (prp_rdata),
    .prp_rresp   (prp_rresp),
    .prp_rlast   (prp_rlast),
    .prp_rid     (prp_rid),
    .prp_rvalid  (prp_rvalid),
    .prp_rready  (1'b0),
    .cqe_tdata   ('0),
    .cqe_tvalid  (1'b0),
    .cqe_tready  (cqe_tready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks run in phase in shift mode.
  always #(PERIOD_NS / 2) core_clk = !core_clk;
  always #(PERIOD_NS / 2) pcie_clk = !pcie_clk;

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;

  task automatic read_chains(input string path);
    int file;
    int index;
    int count;
    int found;
    string clock_name;
    string first;
    string last;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL cannot open the chain list %s", path);
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = 0;
    found = 0;
    while ($fscanf(file, "%d %s %d %s %s", index, clock_name, count, first, last) == 5) begin
      if (index < 0 || index >= CHAINS || count < 1) $fatal(1, "SCAN FAIL bad chain list line for chain %0d", index);
      length[index] = count;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) $fatal(1, "SCAN FAIL the chain list has %0d chains, expected %0d", found, CHAINS);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) $fatal(1, "SCAN FAIL chain %0d is missing from the list", chain);
      if (length[chain] > longest) longest = length[chain];
    end
  endtask

  // PATTERN
  // Each chain gets its own pseudo-random sequence, so a chain that is joined to another, or that is
  // one flop short or long, shows a mismatch.
  function automatic logic pattern_bit(int chain, int step);
    logic [31:0] state;
    state = 32'h9e37_79b9 ^ (chain * 32'h85eb_ca6b) ^ (step * 32'hc2b2_ae35);
    state = state ^ (state >> 15);
    state = state * 32'h2c1b_3c6d;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  // SHIFT
  // Bit k enters at rising edge k and reaches scan_out after edge k + length - 1 when every stage is
  // a flop. SDFH has only QN, so the bit arrives inverted when the chain length is odd.
  int errors [CHAINS];
  int checked [CHAINS];
  int unknown_before [CHAINS];

  initial begin
    string chains_path;
    int steps;
    if (!$value$plusargs("chains=%s", chains_path)) $fatal(1, "SCAN FAIL no +chains= file given");
    read_chains(chains_path);
    steps = longest + PATTERN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      unknown_before[chain] = 0;
    end

    for (int step = 0; step < steps; step++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = step - length[chain];
        // Before the first bit arrives the output still shows the unknown start state.
        if (source < 0) begin
          if (source == -1 && scan_out[chain] !== 1'bx) unknown_before[chain]++;
        end else if (source < PATTERN) begin
          expected = pattern_bit(chain, source) ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("chain %0d bit %0d: scan_out %b, expected %b", chain, source, scan_out[chain], expected);
          end
        end
        scan_in[chain] = (step < PATTERN) ? pattern_bit(chain, step) : 1'b0;
      end
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        string verdict;
        verdict = "ok";
        if (errors[chain] || checked[chain] != PATTERN) verdict = "FAIL";
        if (unknown_before[chain]) verdict = "FAIL (known before the first bit: chain shorter than listed)";
        if (verdict != "ok") failed++;
        $display("chain %2d  length %5d  bits %3d  mismatches %3d  %s", chain, length[chain], checked[chain],
                 errors[chain], verdict);
      end
      if (failed) begin
        $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
        $fatal(1, "scan shift failed");
      end
      $display("SCAN PASS %0d chains, %0d cycles at %0.1f ns", CHAINS, steps, PERIOD_NS);
      $finish;
    end
  end

endmodule
