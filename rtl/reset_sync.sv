// Reset pin synchronized into its clock domain as an active-high synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic rst_n_synced;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_synced)
  );

  assign rst = !rst_n_synced;

endmodule
