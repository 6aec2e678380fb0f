// Simulation models of the IHP single-port SRAMs, with one plantable fault per instance

package shp_sram_fault;

  // Index 12 (u_hp5) exists only in the five-level derivative
  localparam int SRAMS = 13;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK_0,
    FAULT_STUCK_1,
    FAULT_ALIAS,
    FAULT_TRANSITION,
    FAULT_COUPLING
  } fault_kind;

  // Per SRAM index (the order of the memory test's table). For an alias, other_address is the
  // word that accesses to address reach. For a coupling fault, (address, bit_index) is the
  // aggressor and (other_address, other_bit) the victim. A transition fault keeps the cell from
  // rising when rising is 1, and from falling when it is 0.
  fault_kind kind          [SRAMS] = '{default: FAULT_NONE};
  int        address       [SRAMS] = '{default: 0};
  int        bit_index     [SRAMS] = '{default: 0};
  int        other_address [SRAMS] = '{default: 0};
  int        other_bit     [SRAMS] = '{default: 0};
  bit        rising        [SRAMS] = '{default: 1'b0};
  bit        present       [SRAMS] = '{default: 1'b0};

  function automatic string sram_name(int n);
    case (n)
      0: return "u_sta0";
      1: return "u_sta1";
      2: return "u_dsc0";
      3: return "u_dsc1";
      4: return "u_lnk0";
      5: return "u_lnk1";
      6: return "u_lnk2";
      7: return "u_lnk3";
      8: return "u_hp6";
      9: return "u_hp7";
      10: return "u_hp8";
      11: return "u_hp9";
      default: return "u_hp5";
    endcase
  endfunction

  function automatic bit name_char(byte c);
    return (c >= "a" && c <= "z") || (c >= "A" && c <= "Z") || (c >= "0" && c <= "9") || c == "_";
  endfunction

  // The instance name ends a component of the path, escaped or not, and may follow a prefix that ends in
  // an underscore, which a flattened netlist can add (\u_u_sta0.u_mem)
  function automatic int sram_index(string path);
    string name;
    int    last;
    for (int n = 0; n < SRAMS; n++) begin
      name = sram_name(n);
      last = path.len() - name.len();
      for (int i = 0; i <= last; i++)
        if (path.substr(i, i + name.len() - 1) == name &&
            (i == 0 || !name_char(path[i - 1]) || path[i - 1] == "_") &&
            (i == last || !name_char(path[i + name.len()])))
          return n;
    end
    return -1;
  endfunction

  function automatic void clear_faults();
    for (int n = 0; n < SRAMS; n++) kind[n] = FAULT_NONE;
  endfunction

  function automatic void plant_stuck(int n, int a, int b, bit value);
    kind[n] = value ? FAULT_STUCK_1 : FAULT_STUCK_0;
    address[n] = a;
    bit_index[n] = b;
  endfunction

  function automatic void plant_alias(int n, int a, int target);
    kind[n] = FAULT_ALIAS;
    address[n] = a;
    other_address[n] = target;
  endfunction

  function automatic void plant_transition(int n, int a, int b, bit up);
    kind[n] = FAULT_TRANSITION;
    address[n] = a;
    bit_index[n] = b;
    rising[n] = up;
  endfunction

  function automatic void plant_coupling(int n, int aggressor, int aggressor_bit, int victim, int victim_bit);
    kind[n] = FAULT_COUPLING;
    address[n] = aggressor;
    bit_index[n] = aggressor_bit;
    other_address[n] = victim;
    other_bit[n] = victim_bit;
  endfunction

endpackage

// One array behind the port multiplexer. DOUT holds the last read until the next one, and a
// write with REN also high shows the word as stored.
module shp_sram_array #(
  parameter int WORDS = 512,
  parameter int BITS  = 64,
  parameter int ABITS = 9
) (
  input  logic             clock,
  input  logic             enable,
  input  logic             write,
  input  logic             read,
  input  logic [ABITS-1:0] address_in,
  input  logic [BITS-1:0]  data_in,
  input  logic [BITS-1:0]  mask,
  output logic [BITS-1:0]  data_out
);
  import shp_sram_fault::*;

  logic [BITS-1:0] memory [WORDS];
  int index;

  initial begin
    index = sram_index($sformatf("%m"));
    if (index >= 0) present[index] = 1'b1;
  end

  function automatic bit faulty(fault_kind k);
    return index >= 0 && kind[index] == k;
  endfunction

  function automatic int word_of(int a);
    if (faulty(FAULT_ALIAS) && a == address[index]) return other_address[index];
    return a;
  endfunction

  function automatic logic [BITS-1:0] stuck(int w, logic [BITS-1:0] value);
    if ((faulty(FAULT_STUCK_0) || faulty(FAULT_STUCK_1)) && w == address[index])
      value[bit_index[index]] = faulty(FAULT_STUCK_1);
    return value;
  endfunction

  always @(posedge clock) begin
    int w;
    logic [BITS-1:0] old, next;
    if (enable && (write || read)) begin
      w = word_of(int'(address_in));
      old = memory[w];
      if (write) begin
        next = (old & ~mask) | (data_in & mask);

        // transition fault
        if (faulty(FAULT_TRANSITION) && w == address[index] &&
            old[bit_index[index]] == !rising[index])
          next[bit_index[index]] = old[bit_index[index]];

        // coupling fault: the aggressor rising inverts the victim
        if (faulty(FAULT_COUPLING) && w == address[index] &&
            !old[bit_index[index]] && next[bit_index[index]])
          memory[other_address[index]][other_bit[index]] = !memory[other_address[index]][other_bit[index]];

        next = stuck(w, next);
        memory[w] = next;
        if (read) data_out <= next;
      end else begin
        data_out <= stuck(w, old);
      end
    end
  end

endmodule

// the four macros, port for port as the kit's

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
  shp_sram_array #(.WORDS(512), .BITS(64), .ABITS(9)) u_array (
    .clock      (A_BIST_EN ? A_BIST_CLK  : A_CLK),
    .enable     (A_BIST_EN ? A_BIST_MEN  : A_MEN),
    .write      (A_BIST_EN ? A_BIST_WEN  : A_WEN),
    .read       (A_BIST_EN ? A_BIST_REN  : A_REN),
    .address_in (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .data_in    (A_BIST_EN ? A_BIST_DIN  : A_DIN),
    .mask       (A_BIST_EN ? A_BIST_BM   : A_BM),
    .data_out   (A_DOUT)
  );
endmodule

module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM
);
  shp_sram_array #(.WORDS(512), .BITS(16), .ABITS(9)) u_array (
    .clock      (A_BIST_EN ? A_BIST_CLK  : A_CLK),
    .enable     (A_BIST_EN ? A_BIST_MEN  : A_MEN),
    .write      (A_BIST_EN ? A_BIST_WEN  : A_WEN),
    .read       (A_BIST_EN ? A_BIST_REN  : A_REN),
    .address_in (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .data_in    (A_BIST_EN ? A_BIST_DIN  : A_DIN),
    .mask       (A_BIST_EN ? A_BIST_BM   : A_BM),
    .data_out   (A_DOUT)
  );
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
  shp_sram_array #(.WORDS(256), .BITS(64), .ABITS(8)) u_array (
    .clock      (A_BIST_EN ? A_BIST_CLK  : A_CLK),
    .enable     (A_BIST_EN ? A_BIST_MEN  : A_MEN),
    .write      (A_BIST_EN ? A_BIST_WEN  : A_WEN),
    .read       (A_BIST_EN ? A_BIST_REN  : A_REN),
    .address_in (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .data_in    (A_BIST_EN ? A_BIST_DIN  : A_DIN),
    .mask       (A_BIST_EN ? A_BIST_BM   : A_BM),
    .data_out   (A_DOUT)
  );
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
  shp_sram_array #(.WORDS(64), .BITS(64), .ABITS(6)) u_array (
    .clock      (A_BIST_EN ? A_BIST_CLK  : A_CLK),
    .enable     (A_BIST_EN ? A_BIST_MEN  : A_MEN),
    .write      (A_BIST_EN ? A_BIST_WEN  : A_WEN),
    .read       (A_BIST_EN ? A_BIST_REN  : A_REN),
    .address_in (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .data_in    (A_BIST_EN ? A_BIST_DIN  : A_DIN),
    .mask       (A_BIST_EN ? A_BIST_BM   : A_BM),
    .data_out   (A_DOUT)
  );
endmodule
