`timescale 1ns/1ps
// Directed cases of the credit hold at 0x400C, on the RTL
module hold_tb;
  logic clk = 0;
  logic axi_aclk = 0;
  logic rst_n = 0;
  logic axi_aresetn = 0;

  logic        enq_valid = 0;
  logic        enq_ready;
  logic [9:0]  enq_conn = 0;
  logic [10:0] enq_ptr = 0;
  logic        dep_valid;
  logic [9:0]  dep_conn;
  logic [10:0] dep_ptr;
  logic        dep_credit = 0;
  logic        dep_credit_ready;

  logic [15:0] awaddr = 0;
  logic        awvalid = 0;
  logic        awready;
  logic [31:0] wdata = 0;
  logic [3:0]  wstrb = 0;
  logic        wvalid = 0;
  logic        wready;
  logic        bvalid;
  logic        bready = 1;
  logic [15:0] araddr = 0;
  logic        arvalid = 0;
  logic        arready;
  logic [31:0] rdata;
  logic        rvalid;
  logic        rready = 1;
  logic [1:0]  bresp, rresp;
  logic [7:0]  scan_out;

  shaper dut (
    .clk (clk), .axi_aclk (axi_aclk), .rst_n (rst_n), .axi_aresetn (axi_aresetn),
    .enq_valid (enq_valid), .enq_ready (enq_ready), .enq_conn (enq_conn), .enq_ptr (enq_ptr),
    .dep_valid (dep_valid), .dep_conn (dep_conn), .dep_ptr (dep_ptr),
    .dep_credit (dep_credit), .dep_credit_ready (dep_credit_ready),
    .s_axi_awvalid (awvalid), .s_axi_awready (awready), .s_axi_awaddr (awaddr), .s_axi_awprot (3'd0),
    .s_axi_wvalid (wvalid), .s_axi_wready (wready), .s_axi_wdata (wdata), .s_axi_wstrb (wstrb),
    .s_axi_bvalid (bvalid), .s_axi_bready (bready), .s_axi_bresp (bresp),
    .s_axi_arvalid (arvalid), .s_axi_arready (arready), .s_axi_araddr (araddr), .s_axi_arprot (3'd0),
    .s_axi_rvalid (rvalid), .s_axi_rready (rready), .s_axi_rdata (rdata), .s_axi_rresp (rresp),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out)
  );

  initial forever begin
    #4.3475;
    clk = 1;
    axi_aclk = ~axi_aclk;
    #4.3475;
    clk = 0;
  end

  // cycle = number of the last rising edge of clk
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;
  task automatic error(input string msg);
    $display("ERROR cycle %0d: %s", cycle, msg);
    errors++;
  endtask

  // ------------------------------------------------------------------
  // framer: depth places, rule of the interface, trunk frees one cell every trunk_gap cycles
  int  depth = 8;
  int  buffer = 0;
  int  owed = 8;
  int  trunk_gap = 12;
  int  trunk_phase = 0;
  bit  framer_reset = 0;
  bit  framer_cheat = 0;
  bit  grant_block = 0;       // keeps granting, to reach a count of 15
  int  peak = 0;
  longint last_dep = -1;
  longint last_counted = -1;
  longint dep_count = 0;

  always @(negedge clk) begin
    // outcome of the coming edge (cycle + 1) from the values held now
    if (dep_valid) begin
      last_dep = cycle;          // dep_valid rose at edge "cycle"
      dep_count++;
      if (!framer_reset) buffer++;
      if (buffer > depth) error($sformatf("framer overrun, %0d cells", buffer));
      if (buffer > peak) peak = buffer;
    end
    if (dep_credit && dep_credit_ready) last_counted = cycle + 1;
    if (framer_reset) begin
      buffer = 0;
      owed = depth;
    end else begin
      if (!dep_credit_ready) owed = depth - buffer;
      else if (dep_credit) owed--;
      trunk_phase++;
      if (trunk_phase >= trunk_gap && buffer > 0) begin
        trunk_phase = 0;
        buffer--;
        owed++;
      end
    end
    dep_credit = !framer_reset && !grant_block && (owed > 0 || framer_cheat);
  end

  // ------------------------------------------------------------------
  // event log
  longint accept_at = -1;
  longint bvalid_at = -1;
  longint h_at = -1;
  bit     prev_hold = 0;
  bit     prev_bvalid = 0;
  bit     prev_ready = 0;
  longint ready_fall = -1;
  longint ready_rise = -1;
  longint decide_at = -1;

  always @(negedge clk) begin
    if (awvalid && awready && wvalid && !axi_aclk) accept_at = cycle + 1;
    if (bvalid && !prev_bvalid) bvalid_at = cycle;
    if (dut.u_seq.credit_hold !== prev_hold) h_at = cycle;
    if (dep_credit_ready && !prev_ready) ready_rise = cycle;
    if (!dep_credit_ready && prev_ready) ready_fall = cycle;
    if (dut.u_dep.decide) decide_at = cycle;
    prev_hold = dut.u_seq.credit_hold;
    prev_bvalid = bvalid;
    prev_ready = dep_credit_ready;
  end

  // hold invariants: from H + 1 on, the count is 0 and the ready low; from H + 2 no departure
  longint hold_set_at = -1;
  always @(negedge clk) begin
    if (dut.u_seq.credit_hold && rst_n && cycle > 0) begin
      if (hold_set_at < 0) hold_set_at = cycle;
      if (cycle >= hold_set_at + 1 && dut.u_dep.credit_count != 0) error("count not 0 under hold");
      if (cycle >= hold_set_at + 1 && dep_credit_ready) error("dep_credit_ready high under hold");
      if (cycle >= hold_set_at + 2 && dep_valid) error("dep_valid under hold");
    end else begin
      hold_set_at = -1;
    end
  end

  // ------------------------------------------------------------------
  // AXI
  task automatic axi_align();
    @(negedge clk);
    while (axi_aclk) @(negedge clk);
  endtask

  task automatic axi_write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb);
    axi_align();
    awaddr = addr;
    wdata = data;
    wstrb = strb;
    awvalid = 1;
    wvalid = 1;
    do @(negedge clk); while (!(awready && !axi_aclk));
    @(negedge clk);
    @(negedge clk);
    awvalid = 0;
    wvalid = 0;
    while (!bvalid) @(negedge clk);
    while (bvalid) @(negedge clk);
  endtask

  // issue without waiting for the answer
  task automatic axi_write_start(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb);
    axi_align();
    awaddr = addr;
    wdata = data;
    wstrb = strb;
    awvalid = 1;
    wvalid = 1;
    do @(negedge clk); while (!(awready && !axi_aclk));
    @(negedge clk);
    @(negedge clk);
    awvalid = 0;
    wvalid = 0;
  endtask

  task automatic axi_read(input bit [15:0] addr, output bit [31:0] data);
    axi_align();
    araddr = addr;
    arvalid = 1;
    do @(negedge clk); while (!(arready && !axi_aclk));
    @(negedge clk);
    @(negedge clk);
    arvalid = 0;
    while (!rvalid) @(negedge clk);
    data = rdata;
    while (rvalid) @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // traffic: conns 0 .. conns-1 kept backlogged
  int  conns = 32;
  bit  traffic_on = 0;
  bit  ptr_busy[2048];
  int  next_ptr = 0;

  always @(negedge clk) begin
    if (dep_valid) ptr_busy[dep_ptr] = 0;
  end

  bit enq_acc = 0;
  always @(posedge clk) if (enq_valid && enq_ready) enq_acc <= 1;

  initial begin
    int c = 0;
    forever begin
      @(negedge clk);
      if (enq_acc) begin
        enq_acc = 0;
        enq_valid = 0;
      end
      if (traffic_on && !enq_valid && dut.u_seq.now > 0) begin
        int tries = 0;
        while (ptr_busy[next_ptr] && tries < 2048) begin
          next_ptr = (next_ptr + 1) % 2048;
          tries++;
        end
        if (!ptr_busy[next_ptr]) begin
          enq_conn = c;
          enq_ptr = next_ptr;
          ptr_busy[next_ptr] = 1;
          enq_valid = 1;
          c = (c + 1) % conns;
        end
      end
    end
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic core_reset();
    rst_n = 0;
    wait_cycles(6);
    rst_n = 1;
    while (!enq_ready) @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // cases
  int   sweep_min_ha = 1 << 30, sweep_max_ha = 0;
  int   sweep_min_bh = 1 << 30, sweep_max_bh = 0;
  int   hist_dep[int];

  task automatic hold_cycle(input int k, input bit do_framer_reset);
    bit [31:0] data;
    longint d, a, h, b;
    // a departure, then k cycles
    while (!dep_valid) @(negedge clk);
    d = cycle;
    wait_cycles(k);
    axi_write(16'h400C, 32'h1, 4'h1);
    a = accept_at;
    h = h_at;
    b = bvalid_at;
    if (h - a < sweep_min_ha) sweep_min_ha = h - a;
    if (h - a > sweep_max_ha) sweep_max_ha = h - a;
    if (b - h < sweep_min_bh) sweep_min_bh = b - h;
    if (b - h > sweep_max_bh) sweep_max_bh = b - h;
    if (ready_fall != h + 1) error($sformatf("ready fell at %0d, H %0d", ready_fall, h));
    if (last_dep > h + 1) error($sformatf("departure at %0d after H %0d", last_dep, h));
    hist_dep[int'(last_dep - h)]++;
    if (last_dep >= b) error("departure not before the response");
    axi_read(16'h400C, data);
    if (data !== 32'h1) error($sformatf("0x400C read %h under hold", data));
    axi_read(16'h4008, data);
    if (data !== 32'h0) error($sformatf("count read %h under hold", data));
    wait_cycles(40);
    if (do_framer_reset) begin
      framer_reset = 1;
      wait_cycles(10);
      framer_reset = 0;
      wait_cycles(5);
    end
    axi_write(16'h400C, 32'h0, 4'h1);
    h = h_at;
    if (ready_rise != h + 1) error($sformatf("ready rose at %0d, H %0d", ready_rise, h));
    wait_cycles(4);
    if (last_counted < h + 2) error("no pulse counted after the release");
  endtask

  initial begin
    bit [31:0] data;
    string which;
    if (!$value$plusargs("case=%s", which)) which = "sweep";
    wait_cycles(6);
    rst_n = 1;
    axi_aresetn = 1;
    while (!enq_ready) @(negedge clk);
    for (int c = 0; c < 64; c++) begin
      axi_write(16'(8 * c), {16'd0, 16'd1}, 4'hf);
      axi_write(16'(8 * c + 4), {16'd0, 16'd1}, 4'hf);
    end
    axi_read(16'h400C, data);
    $display("0x400C after start-up: %h", data);
    traffic_on = 1;
    wait_cycles(2000);
    $display("departures so far %0d, framer peak %0d", dep_count, peak);

    if (which == "sweep") begin
      for (int k = 0; k < 32; k++) hold_cycle(k, k % 2);
      $display("sweep: H - accept %0d..%0d, bvalid - H %0d..%0d", sweep_min_ha, sweep_max_ha, sweep_min_bh, sweep_max_bh);
      foreach (hist_dep[o]) $display("sweep: last departure at H%+0d in %0d cases", o, hist_dep[o]);
      wait_cycles(2000);
      $display("departures %0d, framer peak %0d", dep_count, peak);
    end

    if (which == "strobe") begin
      // wstrb without byte 0 leaves the hold; other bits of byte 0 are ignored
      axi_write(16'h400C, 32'h1, 4'he);
      axi_read(16'h400C, data);
      $display("after wstrb 1110 data 1: %h", data);
      if (data !== 32'h0) error("a write without byte 0 set the hold");
      axi_write(16'h400C, 32'h1, 4'h0);
      axi_read(16'h400C, data);
      $display("after wstrb 0000 data 1: %h", data);
      if (data !== 32'h0) error("a write with wstrb 0 set the hold");
      axi_write(16'h400C, 32'hffff_fffd, 4'hf);
      axi_read(16'h400C, data);
      $display("after data fffffffd: %h", data);
      if (data !== 32'h1) error("bit 0 did not set the hold");
      axi_write(16'h400C, 32'h3, 4'h1);
      axi_read(16'h400C, data);
      $display("after data 3: %h", data);
      if (data !== 32'h1) error("the hold reads other bits");
      axi_read(16'h4000, data);
      $display("status: %h", data);
      axi_write(16'h400C, 32'h0, 4'h1);
      axi_read(16'h400C, data);
      if (data !== 32'h0) error("the hold did not clear");
    end

    if (which == "backtoback") begin
      longint h1;
      axi_write(16'h400C, 32'h1, 4'h1);
      h1 = h_at;
      axi_write(16'h400C, 32'h0, 4'h1);
      $display("set at %0d, clear at %0d, ready fell %0d rose %0d", h1, h_at, ready_fall, ready_rise);
      if (ready_fall != h1 + 1 || ready_rise != h_at + 1) error("dep_credit_ready off the hold's edges");
      axi_write(16'h400C, 32'h0, 4'h1);
      h1 = h_at;
      axi_write(16'h400C, 32'h1, 4'h1);
      $display("clear then set: holds at %0d, ready rose %0d fell %0d", h_at, ready_rise, ready_fall);
      wait_cycles(100);
      axi_write(16'h400C, 32'h0, 4'h1);
      wait_cycles(500);
    end

    if (which == "overflow") begin
      // a framer that grants beyond its depth: count 15, then a pulse at H + 1
      traffic_on = 0;
      framer_cheat = 1;
      depth = 40;
      wait_cycles(3000);
      axi_read(16'h4000, data);
      $display("status before: %h, count %0d", data, dut.u_dep.credit_count);
      axi_write(16'h4000, 32'h2, 4'h1);
      axi_read(16'h4000, data);
      $display("status after clear, pulses still on: %h", data);
      axi_write(16'h400C, 32'h1, 4'h1);
      axi_write(16'h4000, 32'h2, 4'h1);
      axi_read(16'h4000, data);
      $display("status after hold, then clear: %h", data);
      // one case where the overflow is clear at H: stop the pulses until H
      axi_write(16'h400C, 32'h0, 4'h1);
      wait_cycles(100);
      framer_cheat = 0;
      owed = 0;
      wait_cycles(20);
      axi_write(16'h4000, 32'h2, 4'h1);
      axi_read(16'h4000, data);
      $display("status with count %0d, pulses off: %h", dut.u_dep.credit_count, data);
      axi_write_start(16'h400C, 32'h1, 4'h1);
      while (!dut.u_seq.credit_hold) @(negedge clk);
      // now in cycle H: a pulse at edge H + 1 with count 15
      #1 dep_credit = 1;
      $display("pulse for edge %0d, H %0d, count %0d, ready %b", cycle + 1, h_at, dut.u_dep.credit_count, dep_credit_ready);
      @(negedge clk);
      wait_cycles(20);
      axi_read(16'h4000, data);
      $display("status after a pulse at H + 1 with count 15: %h", data);
    end

    if (which == "corereset") begin
      axi_write(16'h400C, 32'h1, 4'h1);
      core_reset();
      axi_read(16'h400C, data);
      $display("0x400C after core reset: %h, ready %b", data, dep_credit_ready);
      if (data !== 32'h0 || !dep_credit_ready) error("a core reset left the hold set");
      // a hold write accepted just before the core reset
      axi_write_start(16'h400C, 32'h1, 4'h1);
      rst_n = 0;
      wait_cycles(6);
      rst_n = 1;
      while (!enq_ready) @(negedge clk);
      $display("hold write met the core reset: accepted %0d, H %0d, ready rose %0d fell %0d, enq_ready at %0d",
               accept_at, h_at, ready_rise, ready_fall, cycle);
      while (!bvalid) @(negedge clk);
      wait_cycles(4);
      axi_read(16'h400C, data);
      $display("0x400C after: %h", data);
      if (data !== 32'h1) error("a write that met a core reset did not take effect after initialization");
      axi_write(16'h400C, 32'h0, 4'h1);
    end

    if (which == "axireset") begin
      for (int k = 0; k < 12; k++) begin
        axi_write_start(16'h400C, 32'h1, 4'h1);
        wait_cycles(k);
        axi_aresetn = 0;
        wait_cycles(8);
        axi_aresetn = 1;
        wait_cycles(8);
        axi_read(16'h400C, data);
        $display("AXI reset %0d cycles after the hold write: 0x400C %h, hold %b", k, data, dut.u_seq.credit_hold);
        if (data !== {31'd0, dut.u_seq.credit_hold}) error("0x400C does not read the hold after an AXI reset");
        if (dut.u_seq.credit_hold === dep_credit_ready) error("dep_credit_ready does not follow the hold");
        axi_write(16'h400C, 32'h0, 4'h1);
      end
    end

    if (which == "credit_sweep") begin
      int rel_dec[int];
      int rel_pulse[int];
      trunk_gap = 40;
      wait_cycles(1000);
      for (int k = 0; k < 80; k++) begin
        longint h;
        while (!(dep_credit && dep_credit_ready)) @(negedge clk);
        wait_cycles(k % 12);
        axi_write(16'h400C, 32'h1, 4'h1);
        h = h_at;
        rel_dec[int'(decide_at - h)]++;
        if (last_dep > h + 1) error("late departure");
        wait_cycles(30);
        axi_write(16'h400C, 32'h0, 4'h1);
        wait_cycles(k % 7);
      end
      foreach (rel_dec[o]) $display("credit_sweep: last decide at H%+0d in %0d cases", o, rel_dec[o]);
      $display("departures %0d, framer peak %0d", dep_count, peak);
    end

    if (which == "latency") begin
      // register traffic back to back with the hold writes, and full enqueue load
      int worst = 0;
      int seed = 7;
      for (int k = 0; k < 300; k++) begin
        longint a, h;
        if (k % 3 == 0) axi_read(16'h4004, data);
        if (k % 3 == 1) axi_write(16'h4000, 32'h0, 4'hf);
        wait_cycles($urandom(seed + k) % 3);
        axi_write(16'h400C, k % 2, 4'h1);
        a = accept_at;
        h = h_at;
        if (h - a > worst) begin
          worst = h - a;
          $display("latency: H %0d cycles after acceptance (at %0d)", worst, a);
        end
        wait_cycles($urandom(seed * 3 + k) % 19);
      end
      axi_write(16'h400C, 0, 4'h1);
      $display("latency: worst H - acceptance %0d", worst);
      if (worst > 36) error("a hold write took effect more than 36 cycles after acceptance");
    end

    if (which == "pulse_sweep") begin
      int rel_dec[int];
      for (int j = 0; j < 24; j++) begin
        longint h, p;
        bvalid_at = -1;
        grant_block = 1;
        while (dut.u_dep.credit_count != 0) @(negedge clk);
        wait_cycles(40);
        fork
          axi_write_start(16'h400C, 32'h1, 4'h1);
          begin
            wait_cycles(j / 2);
            // the framer grants a credit now (it owes one, since the shaper holds none)
            #1 dep_credit = 1;
            p = cycle + 1;
            @(negedge clk);
            #1 dep_credit = 0;
          end
        join
        while (bvalid_at <= accept_at) @(negedge clk);
        wait_cycles(4);
        h = h_at;
        $display("pulse_sweep: pulse at H%+0d, decide at H%+0d, last departure at H%+0d, bvalid at H%+0d",
                 p - h, decide_at - h, last_dep - h, bvalid_at - h);
        if (last_dep > h + 1) error("late departure");
        wait_cycles(20);
        grant_block = 0;
        axi_write(16'h400C, 32'h0, 4'h1);
        wait_cycles(60);
      end
    end

    if (errors == 0) $display("HOLD PASS");
    else $display("HOLD FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("HOLD FAIL timeout");
    $finish;
  end
endmodule
