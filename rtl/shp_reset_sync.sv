// Reset synchronizer: both edges of the reset pass three stages, for registers with synchronous reset
module shp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // In test mode the pin drives the reset logic directly, so scan can control reset
  assign rst_early_n = test_mode ? rst_in_n : stage2;
  assign rst_out_n = test_mode ? rst_in_n : stage3;

endmodule
