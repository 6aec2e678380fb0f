// Memory test checker of one SRAM. Each read of the test is compared bit by bit with its expected value
// into a register at the SRAM's pins, since the read leaves too little of the cycle for more, and the fail
// bit and the first failing read are taken from that register a cycle later.
module shp_mbist_check #(
  parameter int WIDTH = 64,
  parameter int BIT_BITS = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                clear,
  input  logic                check_valid,
  input  logic                check_even,
  input  logic                check_odd,
  input  logic                late_even,
  input  logic                late_odd,
  input  logic [8:0]          late_addr,
  input  logic [2:0]          late_element,
  input  logic                late_background,
  input  logic [WIDTH-1:0]    rdata,

  output logic                fail,
  output logic [8:0]          fail_addr,
  output logic [5:0]          fail_bit,
  output logic [2:0]          fail_element,
  output logic                fail_background,
  output logic                fail_expected
);

  logic gclk;
  logic compare_valid;

  shp_clock_gate u_gate (
    .clk     (clk),
    .enable  (clear || check_valid || compare_valid || !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Compare
  logic [WIDTH-1:0]    expected;
  logic [WIDTH-1:0]    mismatch;
  logic [BIT_BITS-1:0] first;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      expected[i] = i[0] ? check_odd : check_even;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= check_valid;
    end
  end

  // Loaded on every edge of the gate, with no load enable in the way of the read: only the compare of
  // the cycle after check_valid is ever looked at
  always_ff @(posedge gclk) begin
    mismatch <= rdata ^ expected;
  end

  always_comb begin
    first = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (mismatch[i]) begin
        first = BIT_BITS'(i);
      end
    end
  end

  // Fail bit and first failure
  logic failing;

  assign failing = compare_valid && (mismatch != '0);

  always_ff @(posedge gclk) begin
    if (!rst_n || clear) begin
      fail <= 1'b0;
    end else if (failing) begin
      fail <= 1'b1;
    end
  end

  // The expected value is selected after the registers by the failing bit's parity, so the encoder
  // ends in a register
  logic fail_even;
  logic fail_odd;

  always_ff @(posedge gclk) begin
    if (failing && !fail && !clear) begin
      fail_addr <= late_addr;
      fail_bit <= 6'(first);
      fail_element <= late_element;
      fail_background <= late_background;
      fail_even <= late_even;
      fail_odd <= late_odd;
    end
  end

  assign fail_expected = fail_bit[0] ? fail_odd : fail_even;

endmodule
