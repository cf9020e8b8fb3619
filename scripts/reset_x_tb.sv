// Four-state run from an unknown start: no control output may be unknown once reset has acted.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real PCIE_PERIOD_NS = 2.0;
  localparam int SETTLE_EDGES = 4;      // reset has acted from the third edge of its own clock
  localparam int IDLE_CYCLES = 300;

  // PORTS
  logic core_clk = 0;
  logic pcie_clk = 0;
  logic core_rst_n = 0;
  logic pcie_rst_n = 0;
  logic scan_en = 0;
  wire [15:0] scan_out;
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

  // Data and side inputs are unknown while their valid is low, so that no control output can
  // depend on them. Valids and credits are held low, readies high.
  vblk_xlat dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pcie_clk    (pcie_clk),
    .pcie_rst_n  (pcie_rst_n),
    .desc_tdata  ({256{1'bx}}),
    .desc_tuser  ({23{1'bx}}),
    .desc_tlast  (1'bx),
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
    .sqe_tready  (1'b1),
    .prp_araddr  ({64{1'bx}}),
    .prp_arlen   ({8{1'bx}}),
    .prp_arsize  ({3{1'bx}}),
    .prp_arburst ({2{1'bx}}),
    .prp_arid    ({8{1'bx}}),
    .prp_arvalid (1'b0),
    .prp_arready (prp_arready),
    .prp_rdata   (prp_rdata),
    .prp_rresp   (prp_rresp),
    .prp_rlast   (prp_rlast),
    .prp_rid     (prp_rid),
    .prp_rvalid  (prp_rvalid),
    .prp_rready  (1'b1),
    .cqe_tdata   ({128{1'bx}}),
    .cqe_tvalid  (1'b0),
    .cqe_tready  (cqe_tready),
    .scan_en     (scan_en),
    .scan_in     ({16{1'bx}}),
    .scan_out    (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;
  always #(PCIE_PERIOD_NS / 2) pcie_clk = !pcie_clk;

  // CONTROL OUTPUTS
  // Sampled at the falling edge of their own clock, counted from the edge at which reset acts.
  localparam int OUTPUTS = 10;
  string name [OUTPUTS] = '{"desc_tready", "noc_valid", "noc_kind", "sqe_tvalid", "sqe_tlast",
                            "prp_arready", "prp_rvalid", "prp_rlast", "cqe_tready", "scan_out"};
  int unknown [OUTPUTS];
  int samples [OUTPUTS];
  bit check_scan_out;
  int core_edges;
  int pcie_edges;

  task automatic sample(input int index, input logic [15:0] value, input int width);
    logic [15:0] mask;
    mask = (17'd1 << width) - 1;
    samples[index]++;
    if ($isunknown(value & mask)) begin
      unknown[index]++;
      if (unknown[index] <= 3) $display("%0t ns: %s is %b", $time / 1000.0, name[index], value & mask);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      sample(0, 16'(desc_tready), 1);
      sample(1, 16'(noc_valid), 1);
      sample(2, 16'(noc_kind), 3);
      if (check_scan_out) sample(9, scan_out, 16);
    end
  end

  always @(negedge pcie_clk) begin
    if (pcie_edges >= SETTLE_EDGES) begin
      sample(3, 16'(sqe_tvalid), 1);
      sample(4, 16'(sqe_tlast), 1);
      sample(5, 16'(prp_arready), 1);
      sample(6, 16'(prp_rvalid), 1);
      sample(7, 16'(prp_rlast), 1);
      sample(8, 16'(cqe_tready), 1);
    end
  end

  always @(posedge core_clk) core_edges++;
  always @(posedge pcie_clk) pcie_edges++;

  // RESETS
  // Power-on with both resets, then each reset alone while the block is idle.
  initial begin
    int failed;
    core_edges = 0;
    pcie_edges = 0;
    foreach (unknown[index]) begin
      unknown[index] = 0;
      samples[index] = 0;
    end
    // In a netlist the scan outputs show data flops that need no reset in functional mode.
    check_scan_out = !$test$plusargs("netlist");

    repeat (16) @(posedge core_clk);
    core_rst_n = 1;
    pcie_rst_n = 1;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    @(negedge core_clk) core_rst_n = 0;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    @(negedge pcie_clk) pcie_rst_n = 0;
    repeat (6) @(posedge pcie_clk);
    @(negedge pcie_clk) pcie_rst_n = 1;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    failed = 0;
    foreach (name[index]) begin
      if (index == 9 && !check_scan_out) begin
        $display("%s  not checked in a netlist", name[index]);
        continue;
      end
      $display("%s  samples %5d  unknown %5d  %s", name[index], samples[index], unknown[index],
               (unknown[index] || samples[index] == 0) ? "FAIL" : "ok");
      if (unknown[index] || samples[index] == 0) failed++;
    end
    if (failed) begin
      $display("RESET X FAIL %0d control outputs unknown after reset", failed);
      $fatal(1, "control outputs unknown after reset");
    end
    $display("RESET X PASS no control output unknown after reset");
    $finish;
  end

endmodule
