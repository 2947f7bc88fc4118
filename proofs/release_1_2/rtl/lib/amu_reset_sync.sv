// Reset synchronizer

module amu_reset_sync (
  input  logic fab_clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic rst_n_meta;

  // Pass both edges through two stages
  always_ff @(posedge fab_clk) begin
    rst_n_meta <= rst_n_async;
    rst_n_sync <= rst_n_meta;
  end

endmodule
