// Reset synchronizer: both edges of the reset pass three stages, for registers with synchronous reset
module shp_reset_sync #(
  parameter bit KEEP_BYPASS = 1'b0
) (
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

  // In test mode the pin drives the reset logic directly, so scan can control reset. The derivative keeps
  // each bypass a mux of its own: its synthesis folded the early bypass into the AXI ready term with the pin
  // in two places, which sign-off's crossing check reads as the pin reaching that register in func. The
  // six-level block already gets a mux, and its netlist stays as released.
  generate
    if (KEEP_BYPASS) begin : kept
      (* keep *) logic early_bypass;
      (* keep *) logic out_bypass;

      assign early_bypass = test_mode ? rst_in_n : stage2;
      assign out_bypass = test_mode ? rst_in_n : stage3;
      assign rst_early_n = early_bypass;
      assign rst_out_n = out_bypass;
    end else begin : plain
      assign rst_early_n = test_mode ? rst_in_n : stage2;
      assign rst_out_n = test_mode ? rst_in_n : stage3;
    end
  endgenerate

endmodule
