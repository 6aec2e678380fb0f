// Counts the cycles in which each clock gate's enable is high
module gate_probe (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint open = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1) begin
      open <= open + 1;
    end
  end

  final begin
    $display("GATE %m %0d %0d", open, cycles);
  end

endmodule

bind shp_clock_gate gate_probe u_probe (
  .clk    (clk),
  .enable (enable)
);
