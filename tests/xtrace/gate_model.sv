`timescale 1ns/1ps
// Clock gate for the X trace: an enable that is not exactly 1 opens no edge, so a register
// behind an unknown enable keeps its old value (X from the start) instead of loading D
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);
  logic open_q;

  always_latch begin
    if (!CLK) open_q = (GATE === 1'b1) || (SCE === 1'b1);
  end

  assign GCLK = CLK && open_q;
endmodule
