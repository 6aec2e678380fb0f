// Single-port 64x64 SRAM with the memory test's multiplexer and checker in front of its functional port
module shp_sram_64x64 #(
  parameter bit LOOP_BIT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,

  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data_even,
  input  logic        bist_data_odd,
  input  logic        bist_mask_even,
  input  logic        bist_mask_odd,
  input  logic        bist_clear,
  input  logic        check_valid,
  input  logic        check_even,
  input  logic        check_odd,
  input  logic [8:0]  check_addr,
  input  logic        late_even,
  input  logic        late_odd,
  input  logic [8:0]  late_addr,
  input  logic [2:0]  late_element,
  input  logic        late_background,
  output logic        fail,
  output logic [8:0]  fail_addr,
  output logic [5:0]  fail_bit,
  output logic [2:0]  fail_element,
  output logic        fail_background,
  output logic        fail_expected
);

  // Test multiplexer
  logic        in_range;
  logic        check_in_range;
  logic        mem_enable;
  logic        mem_write;
  logic [5:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_wmask;

  assign in_range = (bist_addr[8:6] == '0);
  assign check_in_range = (check_addr[8:6] == '0);
  assign mem_enable = bist_select ? (bist_enable && in_range) : enable;
  assign mem_write = bist_select ? bist_write : write;
  assign mem_addr[5:1] = bist_select ? bist_addr[5:1] : addr[5:1];

  // On a heap loop pin the test's address bit comes in ahead of the heap's loop mux, which stays the pin's
  // only driver
  assign mem_addr[0] = (bist_select && !LOOP_BIT) ? bist_addr[0] : addr[0];
  assign mem_wdata = bist_select ? {32{bist_data_odd, bist_data_even}} : wdata;
  assign mem_wmask = bist_select ? {32{bist_mask_odd, bist_mask_even}} : wmask;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (mem_enable),
    .A_WEN       (mem_write),
    .A_REN       (mem_enable & ~mem_write),
    .A_ADDR      (mem_addr),
    .A_DIN       (mem_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (mem_wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  shp_mbist_check #(
    .WIDTH    (64),
    .BIT_BITS (6)
  ) u_check (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (bist_clear),
    .check_valid      (check_valid && check_in_range),
    .check_even       (check_even),
    .check_odd        (check_odd),
    .late_even        (late_even),
    .late_odd         (late_odd),
    .late_addr        (late_addr),
    .late_element     (late_element),
    .late_background  (late_background),
    .rdata            (rdata),
    .fail             (fail),
    .fail_addr        (fail_addr),
    .fail_bit         (fail_bit),
    .fail_element     (fail_element),
    .fail_background  (fail_background),
    .fail_expected    (fail_expected)
  );

endmodule
