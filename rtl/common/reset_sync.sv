// Reset synchronizer, three stages, bypassed in test mode
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_meta;
  logic rst_n_last;

  // Both edges of the reset are synchronized, because no flop in the kit
  // has an asynchronous clear. Assertion therefore needs three clock edges.
  sync_bit u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_meta)
  );

  always_ff @(posedge clk) begin
    rst_n_last <= rst_n_meta;
  end

  assign rst_n_out = test_mode ? rst_n_in : rst_n_last;

endmodule
