// ============================================================================
// hme_reset_sync.sv : Reset synchronizer with test bypass
// ============================================================================

module hme_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic release_meta;
  logic release_sync;

  // Asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      release_meta <= 1'b0;
      release_sync <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_sync <= release_meta;
    end
  end

  // Scan bypass
  assign rst_n = test_mode ? arst_n : release_sync;

endmodule
