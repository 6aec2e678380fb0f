`timescale 1ns/1ps
// Four-state run from an unknown start: reset, idle and a little traffic, with no X on the outputs
module shaper_reset_x_tb;
  localparam real PERIOD_NS = 8.695;
  localparam int START_CYCLES = 4;
  localparam int RESET_CYCLES = 10;
  localparam int RESET_EDGES = 4;
  localparam int INIT_LIMIT = 1000;
  localparam int WAIT_LIMIT = 400;
  localparam int IDLE_CYCLES = 64;
  localparam int CELLS = 3;
  localparam logic [9:0] CONN = 10'd37;
  localparam int FIRST_POINTER = 100;
  localparam int SHOWN = 3;

  logic clk = 0;
  logic axi_aclk = 0;
  logic rst_n = 1;
  logic axi_aresetn = 1;
  logic scan_en = 0;
  logic test_mode = 0;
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
  logic        s_axi_bready = 1;
  logic [15:0] s_axi_araddr = 0;
  logic [2:0]  s_axi_arprot = 0;
  logic        s_axi_arvalid = 0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1;

  shaper dut (.*);

  // axi_aclk rises with every second rising edge of clk
  initial forever begin
    #(PERIOD_NS / 2.0);
    clk = 1;
    axi_aclk = ~axi_aclk;
    #(PERIOD_NS / 2.0);
    clk = 0;
  end

  // The resets act at the fourth rising edge of each clock after the pins fall. Cycle 0 is the
  // fourth rising clk edge with both resets low (or, with +no_core_reset, with the AXI reset low).
  // From the falling edge after it on, every falling clk edge is checked, and the AXI outputs and
  // scan_out from the fourth rising axi_aclk edge on.
  int  edges = 0;
  int  zero_edge = 32'h7fff_ffff;
  int  axi_edges = 0;
  int  axi_zero_edge = 32'h7fff_ffff;
  int  cycle;
  bit  core_reset = 1;
  bit  failed = 0;
  int  seen_x_before = 0;
  int  departures = 0;
  int  findings [string];
  int  first_cycle [string];

  always @(posedge clk) edges <= edges + 1;
  always @(posedge axi_aclk) axi_edges <= axi_edges + 1;
  assign cycle = edges - zero_edge;

  // Narrower values arrive zero-extended, so only their own bits can be X.
  function automatic void note_x(input string name, input logic [63:0] value, input int width);
    string bits;
    if (!$isunknown(value)) return;
    if (!findings.exists(name)) begin
      findings[name] = 0;
      first_cycle[name] = cycle;
    end
    findings[name]++;
    bits = $sformatf("%b", value);
    if (findings[name] <= SHOWN) $display("X: cycle %0d %s = %s", cycle, name, bits.substr(64 - width, 63));
  endfunction

  always @(negedge clk) begin
    if (edges < zero_edge) begin
      if ($isunknown({enq_ready, dep_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                      s_axi_rvalid}))
        seen_x_before++;
    end else begin
      note_x("enq_ready", enq_ready, 1);
      note_x("dep_valid", dep_valid, 1);
      note_x("dep_credit_ready", dep_credit_ready, 1);
      if (dep_valid === 1'b1) begin
        note_x("dep_conn", dep_conn, 10);
        note_x("dep_ptr", dep_ptr, 11);
        $display("cycle %0d: departure of connection %0d, pointer %0d", cycle, dep_conn, dep_ptr);
        if (dep_conn !== CONN || dep_ptr !== 11'(FIRST_POINTER + departures))
          fail($sformatf("departure %0d is not connection %0d, pointer %0d", departures, CONN, FIRST_POINTER + departures));
        departures++;
      end
    end
    if (axi_edges >= axi_zero_edge) begin
      // the chains of both clocks end on scan_out
      if (edges >= zero_edge) note_x("scan_out", scan_out, 8);
      note_x("s_axi_awready", s_axi_awready, 1);
      note_x("s_axi_wready", s_axi_wready, 1);
      note_x("s_axi_arready", s_axi_arready, 1);
      note_x("s_axi_bvalid", s_axi_bvalid, 1);
      note_x("s_axi_rvalid", s_axi_rvalid, 1);
      if (s_axi_bvalid === 1'b1) note_x("s_axi_bresp", s_axi_bresp, 2);
      if (s_axi_rvalid === 1'b1) begin
        note_x("s_axi_rdata", s_axi_rdata, 32);
        note_x("s_axi_rresp", s_axi_rresp, 2);
      end
    end
  end

  function automatic void fail(input string message);
    $display("RESET-X FAIL: %s", message);
    failed = 1;
  endfunction

  // AXI requests are put up and taken down at the falling clk edge in the first half of an AXI cycle.
  task automatic axi_phase();
    do @(negedge clk); while (axi_aclk !== 1'b1);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    axi_phase();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    do begin
      axi_phase();
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < WAIT_LIMIT);
    axi_phase();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    while (s_axi_bvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      axi_phase();
      waited++;
    end
    if (waited >= WAIT_LIMIT) fail($sformatf("write to 0x%04h got no response in %0d AXI cycles", address, WAIT_LIMIT));
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited = 0;
    axi_phase();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    do begin
      axi_phase();
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < WAIT_LIMIT);
    axi_phase();
    s_axi_arvalid = 0;
    while (s_axi_rvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      axi_phase();
      waited++;
    end
    data = s_axi_rdata;
    if (waited >= WAIT_LIMIT) fail($sformatf("read of 0x%04h got no response in %0d AXI cycles", address, WAIT_LIMIT));
  endtask

  task automatic enqueue(input logic [9:0] conn, input logic [10:0] pointer);
    int waited = 0;
    @(negedge clk);
    enq_conn = conn;
    enq_ptr = pointer;
    enq_valid = 1;
    while (enq_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    enq_valid = 0;
    if (waited >= WAIT_LIMIT) fail($sformatf("cell %0d was not accepted in %0d cycles", pointer, WAIT_LIMIT));
  endtask

  logic [31:0] word;
  int waited;

  initial begin
    core_reset = !$test$plusargs("no_core_reset");

    // unknown start, resets high
    repeat (START_CYCLES) @(negedge clk);

    // reset both domains, with both clocks running
    rst_n = !core_reset;
    axi_aresetn = 0;
    zero_edge = edges + RESET_EDGES;
    axi_zero_edge = axi_edges + RESET_EDGES;
    $display("%.3f ns: resets low (core reset %s), cycle 0 is the fourth rising edge from here", $realtime,
             core_reset ? "on" : "off");
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    axi_aresetn = 1;

    // idle through initialization
    waited = 0;
    while (enq_ready !== 1'b1 && waited < INIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= INIT_LIMIT) begin
      fail($sformatf("enq_ready did not rise within %0d cycles of the reset", INIT_LIMIT));
    end else begin
      $display("cycle %0d: initialization over", cycle);
      repeat (IDLE_CYCLES) @(negedge clk);

      // descriptor: I_p 2, L_p 0, I_s 4, L_s 8
      axi_write(16'h0000 + 16'(CONN) * 8, 32'h0000_0002);
      axi_write(16'h0004 + 16'(CONN) * 8, 32'h0008_0004);
      axi_read(16'h0004 + 16'(CONN) * 8, word);
      if (word !== 32'h0008_0004) fail($sformatf("descriptor read back as %h", word));
      axi_read(16'h4000, word);
      if (word !== 32'h0000_0001) fail($sformatf("status read as %h", word));

      // credits, then a few cells on one connection
      @(negedge clk);
      dep_credit = 1;
      repeat (CELLS) @(negedge clk);
      dep_credit = 0;
      for (int index = 0; index < CELLS; index++) enqueue(CONN, 11'(FIRST_POINTER + index));

      waited = 0;
      while (departures < CELLS && waited < 40 * WAIT_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      if (departures < CELLS) fail($sformatf("%0d of %0d cells departed", departures, CELLS));
      axi_read(16'h2000 + 16'(CONN) * 8, word);
      repeat (IDLE_CYCLES) @(negedge clk);
    end

    if (seen_x_before == 0) fail("no control output was X before the reset, so the start was not unknown");
    $display("X on a control output at %0d falling edges before the reset", seen_x_before);
    $display("checked from cycle 0 to cycle %0d, %0d departures", cycle, departures);
    foreach (findings[name])
      $display("X on %s in %0d checked edges, first in cycle %0d", name, findings[name], first_cycle[name]);
    if (findings.num() != 0) fail($sformatf("X on %0d outputs after the reset", findings.num()));
    if (failed) $error("reset from an unknown start failed");
    else $display("RESET-X PASS");
    $finish;
  end
endmodule
