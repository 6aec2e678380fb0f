`timescale 1ns/1ps
// Scan shift through every chain of the stitched netlist
module shaper_scan_tb;
  localparam int CHAINS = 8;
  localparam int MARGIN = 16;
  localparam int SHOWN = 5;

  localparam real SHIFT_NS = 40.0;

  logic clk = 0;
  logic axi_aclk = 0;
  logic rst_n = 1;
  logic axi_aresetn = 1;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  logic        enq_valid = 0;
  logic        enq_ready;
  logic [9:0]  enq_conn = 0;
  logic [10:0] enq_ptr = 0;
  logic        dep_valid;
  logic [9:0]  dep_conn;
  logic [10:0] dep_ptr;
  logic        dep_credit = 0;
  logic        dep_credit_ready;

  logic [15:0] s_axi_awaddr = 0;
  logic [2:0]  s_axi_awprot = 0;
  logic        s_axi_awvalid = 0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0]  s_axi_wstrb = 0;
  logic        s_axi_wvalid = 0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 0;
  logic [15:0] s_axi_araddr = 0;
  logic [2:0]  s_axi_arprot = 0;
  logic        s_axi_arvalid = 0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 0;

  shaper dut (.*);

  // both clocks at the shift period, rising together
  initial forever begin
    #(SHIFT_NS / 2.0);
    clk = 1;
    axi_aclk = 1;
    #(SHIFT_NS / 2.0);
    clk = 0;
    axi_aclk = 0;
  end

  // xorshift, so that every simulator draws the same bits
  int unsigned state = 32'h2545_f491;

  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  int length [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  bit pattern [CHAINS][];
  int cycles;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL: no length for chain %0d (+chain_length_%0d=N)", chain, chain);
        $fatal(1);
      end
      cycles = length[chain] * 2 + MARGIN > cycles ? length[chain] * 2 + MARGIN : cycles;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) pattern[chain][cycle] = next_bit();
    end

    // Each falling edge first reads what the rising edges so far have shifted out, then puts up the next
    // input bit. After k rising edges the last flop of a chain of length L holds the bit put up before
    // rising edge k - L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < 2 * length[chain] + MARGIN) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            wrong[chain]++;
            if (wrong[chain] <= SHOWN)
              $display("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d in)", chain, cycle,
                       scan_out[chain], pattern[chain][cycle - length[chain]], cycle - length[chain]);
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d length %0d: %0d bits checked, %0d wrong", chain, length[chain], checked[chain], wrong[chain]);
    if (wrong.sum() != 0) begin
      $display("SCAN FAIL: %0d bits wrong", wrong.sum());
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end
endmodule
