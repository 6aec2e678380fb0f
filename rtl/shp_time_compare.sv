// Modular order of two 20-bit times: a comes first when (a - b) mod 2^20 >= 2^19.
// The borrow into bit 19 comes from a tree of less-than and equal terms, so the compare
// is log-deep instead of a 19-stage ripple; the heap loop has about 3 ns for it.
module shp_time_compare (
  input  logic [19:0] a,
  input  logic [19:0] b,
  output logic        a_first
);

  // Leaves: bits 18..0, padded to 32 with equal bits above
  logic [31:0] less [6];
  logic [31:0] same [6];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (i < 19) begin
        less[0][i] = !a[i] && b[i];
        same[0][i] = (a[i] == b[i]);
      end else begin
        less[0][i] = 1'b0;
        same[0][i] = 1'b1;
      end
    end

    for (int level = 1; level < 6; level++) begin
      less[level] = '0;
      same[level] = '0;
      for (int i = 0; i < (32 >> level); i++) begin
        less[level][i] = less[level-1][2*i+1] || (same[level-1][2*i+1] && less[level-1][2*i]);
        same[level][i] = same[level-1][2*i+1] && same[level-1][2*i];
      end
    end
  end

  assign a_first = a[19] ^ b[19] ^ less[5][0];

endmodule
