`timescale 1ns/1ps
// Self-checking testbench of the shaper, one scenario per +test= run
module shaper_tb;
  import shp_ref_model::*;

  // clocks, resets, test inputs
  logic clk = 0;
  logic axi_aclk = 0;
  logic rst_n = 0;
  logic axi_aresetn = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;
  real  period_ns = 8.695;

  // cell links
  logic        enq_valid = 0;
  logic        enq_ready;
  logic [9:0]  enq_conn = 0;
  logic [10:0] enq_ptr = 0;
  logic        dep_valid;
  logic [9:0]  dep_conn;
  logic [10:0] dep_ptr;
  logic        dep_credit = 0;
  logic        dep_credit_ready;

  // AXI4-Lite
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

  shaper dut (
    .clk           (clk),
    .axi_aclk      (axi_aclk),
    .rst_n         (rst_n),
    .axi_aresetn   (axi_aresetn),
    .enq_valid     (enq_valid),
    .enq_ready     (enq_ready),
    .enq_conn      (enq_conn),
    .enq_ptr       (enq_ptr),
    .dep_valid     (dep_valid),
    .dep_conn      (dep_conn),
    .dep_ptr       (dep_ptr),
    .dep_credit    (dep_credit),
    .dep_credit_ready (dep_credit_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  localparam int AXI_TIMEOUT = 20000;
  localparam int ENQ_TIMEOUT = 4000;

  localparam int CR_OFF    = 0;
  localparam int CR_PLENTY = 1;
  localparam int CR_TRUNK  = 2;
  localparam int CR_RANDOM = 3;
  localparam int CR_FRAMER = 4;

  shp_model model;
  int       max_latency = 0;
  int       max_read_cycles = 0;
  string    test_name;
  bit       failed = 0;
  longint   watchdog_cycles = 400000;
  longint   trace_from = -1;
  longint   trace_len = 400;

  // ------------------------------------------------------------------
  // clocks: axi_aclk rises with every second rising edge of clk

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_aclk = ~axi_aclk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // ------------------------------------------------------------------
  // random numbers (xorshift, so that every simulator draws the same)

  int unsigned rng = 32'h1234_5678;

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int urange(int lo, int hi);
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  // ------------------------------------------------------------------
  // failure and the end of a run

  function automatic void fail(input string msg);
    if (!failed) $display("BENCH FAIL %s cycle %0d: %s", test_name, model.cycle, msg);
    failed = 1;
    $finish;
  endfunction

  task automatic pass();
    string err;
    err = model.offer_end();
    if (err != "") fail(err);
    if (model.gcra_violations != 0) fail("GCRA violations counted");
    if (model.inconclusive_reads != 0)
      $display("note: %0d state reads fell outside the kept history", model.inconclusive_reads);
    $display("FIGURE cycles %0d", model.cycle);
    $display("%s: %0d cells in, %0d out, %0d heap inserts, largest latency %0d cycles, slowest AXI read %0d cycles",
             test_name, model.enqueues, model.departures, model.inserts, max_latency, max_read_cycles);
    $display("%s: longest enqueue wait %0d cycles, longest continuous offer %0d cells in %0d cycles, %0d offers held to the mean",
             test_name, model.max_enq_wait, model.long_offer_cells, model.long_offer_cycles, model.judged_offers);
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  // ------------------------------------------------------------------
  // pointer pool

  int  free_ptrs[$];
  byte ptr_state[POINTERS];   // 0 free, 1 offered, 2 queued in the shaper

  function automatic int take_ptr();
    int p;
    if (free_ptrs.size() == 0) begin
      fail("bench: no free pointer");
      return 0;
    end
    p = free_ptrs.pop_front();
    ptr_state[p] = 1;
    return p;
  endfunction

  // ------------------------------------------------------------------
  // monitor: samples every output just before the edge and runs the model

  longint enq_acc_at = -1;
  longint last_dep_at = -1;
  longint dep_seen = 0;

  // per-test hooks
  bit     traffic_on = 0;
  bit     traffic_busy = 0;
  int     traffic_lo = 0;
  int     traffic_hi = 31;
  int     traffic_depth = 4;
  int     traffic_gap = 30;
  bit     quarantine[CONNS];
  bit     refill_on = 0;
  int     refill_q[$];
  bit     meas_on = 0;
  longint meas_n = 0;
  longint meas_first = 0;
  longint meas_last = 0;
  bit     ins_on = 0;
  longint ins_n = 0;
  longint ins_first = 0;
  longint ins_last = 0;

  // Framer model: a buffer of framer_depth cells that the trunk empties, and the credits it owes
  // for its free places. framer_on is low while the framer is in its own reset.
  bit  framer_on = 0;
  int  framer_depth = 8;
  int  framer_held = 0;
  int  framer_owed = 0;
  real framer_acc = 0.0;
  int  framer_peak = 0;
  int  framer_release = 0;
  int  framer_held_at_reset = -1;
  int  framer_owed_at_reset = -1;
  bit  reset_in_test_mode = 0;
  int  unready_pulses = 0;

  function automatic string core_unknown();
    if ($isunknown({enq_ready, dep_valid, dep_conn, dep_ptr, dep_credit_ready})) return "cell link";
    if ($isunknown(scan_out)) return "scan_out";
    return "";
  endfunction

  function automatic string axi_unknown();
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp})) return "AXI write channels";
    if ($isunknown({s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp})) return "AXI read channels";
    return "";
  endfunction

  always @(posedge clk) begin : monitor
    string err;
    bit    axi_edge;
    longint opp;
    int    sum;
    axi_edge = axi_aclk;
    opp = model.opp_start;
    if (trace_from >= 0 && model.cycle + 1 >= trace_from && model.cycle + 1 < trace_from + trace_len)
      $display("trace %0d: rst_n %0d enq %0d/%0d conn %0d ptr %0d | dep %0d conn %0d ptr %0d credit_in %0d/%0d | aw %0d/%0d b %0d/%0d ar %0d/%0d %04h r %0d/%0d | model credit %0d now %0d",
               model.cycle + 1, rst_n, enq_valid, enq_ready, enq_conn, enq_ptr, dep_valid, dep_conn, dep_ptr,
               dep_credit, dep_credit_ready, s_axi_awvalid, s_axi_awready, s_axi_bvalid, s_axi_bready,
               s_axi_arvalid, s_axi_arready, s_axi_araddr, s_axi_rvalid, s_axi_rready, model.credit,
               model.running ? model.slot_at(model.cycle + 1) : -1);
    // in test mode the pins bypass the synchronizers
    model.reset_delay = test_mode ? 1 : RESET_DELAY;
    if (model.seen_reset) begin
      err = core_unknown();
      if (err != "") fail({"X or Z on an output of the ", err});
    end
    err = model.step(rst_n, enq_valid, enq_ready, enq_conn, enq_ptr,
                     dep_valid, dep_conn, dep_ptr, dep_credit, dep_credit_ready);
    if (err != "") fail(err);
    if (model.cycle > watchdog_cycles) fail("watchdog: run too long");

    if (model.enq_event) begin
      ptr_state[enq_ptr] = 2;
      enq_acc_at = model.cycle;
    end
    if (model.insert_event && ins_on) begin
      if (ins_n == 0) ins_first = model.cycle;
      ins_last = model.cycle;
      ins_n++;
    end
    if (model.dep_event) begin
      ptr_state[model.dep_event_ptr] = 0;
      free_ptrs.push_back(model.dep_event_ptr);
      last_dep_at = model.cycle;
      dep_seen++;
      if (opp >= 0 && model.cycle - opp > max_latency) max_latency = int'(model.cycle - opp);
      if (meas_on) begin
        if (meas_n == 0) meas_first = model.cycle;
        meas_last = model.cycle;
        meas_n++;
      end
      if (refill_on && model.dep_emptied) refill_q.push_back(model.dep_event_conn);
      if (framer_on) begin
        framer_held++;
        if (framer_held > framer_peak) framer_peak = framer_held;
        if (framer_held > framer_depth)
          fail($sformatf("framer overrun: %0d cells in a buffer of %0d", framer_held, framer_depth));
      end
    end
    // cells taken at the edge where the reset takes effect are dropped too
    if (model.reset_event) begin
      reset_in_test_mode = test_mode;
      for (int p = 0; p < POINTERS; p++)
        if (ptr_state[p] == 2) begin
          ptr_state[p] = 0;
          free_ptrs.push_back(p);
        end
    end

    if (model.seen_reset && dep_credit && !dep_credit_ready) unready_pulses++;

    // the framer's credit rule, on the values sampled at this edge
    if (framer_on && model.seen_reset) begin
      if (!dep_credit_ready) framer_owed = framer_depth - framer_held;
      else if (dep_credit) framer_owed--;
      if (model.reset_event) begin
        framer_held_at_reset = framer_held;
        framer_owed_at_reset = framer_owed;
      end
      // the reset edge drops the shaper's credits before the framer sees dep_credit_ready low
      sum = framer_held + framer_owed + model.credit;
      if (sum > framer_depth || (sum != framer_depth && !model.reset_event))
        fail($sformatf("credit accounting: framer holds %0d, owes %0d, shaper has %0d credits, depth %0d",
                       framer_held, framer_owed, model.credit, framer_depth));
    end
    if (axi_edge) axi_monitor();
  end

  // ------------------------------------------------------------------
  // AXI monitor, at every rising edge of axi_aclk

  bit     axi_seen_reset = 0;
  longint last_axi_edge = 0;
  int     axi_low_edges = 0;
  int     axi_high_edges = 0;
  bit     axi_in_reset = 0;
  int     axi_epoch = 0;
  longint aw_hs_at = -1;
  longint b_hs_at = -1;
  longint ar_hs_at = -1;
  longint r_hs_at = -1;
  logic [31:0] r_data_seen;
  int     w_out = 0;
  int     r_out = 0;
  int     core_closed_edges = 0;
  bit     prev_bvalid = 0;
  bit     prev_bready = 0;
  bit     prev_rvalid = 0;
  bit     prev_rready = 0;
  logic [31:0] prev_rdata = 0;

  task automatic axi_monitor();
    bit take_effect;
    last_axi_edge = model.cycle;
    if (!axi_aresetn) begin
      axi_low_edges++;
      axi_high_edges = 0;
    end else begin
      if (axi_low_edges > 0 && axi_low_edges < model.reset_delay)
        fail($sformatf("bench: axi_aresetn low for only %0d AXI cycles", axi_low_edges));
      axi_low_edges = 0;
      axi_high_edges++;
    end
    take_effect = axi_low_edges == model.reset_delay;
    if (axi_seen_reset) axi_judge();

    // the target goes idle and drops the answers in flight
    if (take_effect) begin
      model.axi_reset();
      axi_seen_reset = 1;
      axi_in_reset = 1;
      w_out = 0;
      r_out = 0;
      prev_bvalid = 0;
      prev_rvalid = 0;
    end
  endtask

  task automatic axi_judge();
    string err;
    err = axi_unknown();
    if (err != "") fail({"X or Z on an output of the ", err});

    // reset values up to the edge at which the AXI reset ends
    if (axi_in_reset) begin
      if (axi_aresetn && axi_high_edges == model.reset_delay) axi_in_reset = 0;
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI ready or valid high during AXI reset");
      return;
    end

    if (s_axi_bresp != 0 || s_axi_rresp != 0) fail("AXI response not OKAY");
    if (!s_axi_rvalid && s_axi_rdata != 0) fail("rdata not 0 while rvalid is low");
    if (s_axi_awready != s_axi_wready) fail("awready and wready differ");
    if (prev_bvalid && !prev_bready && !s_axi_bvalid) fail("bvalid dropped before bready");
    if (prev_rvalid && !prev_rready && (!s_axi_rvalid || s_axi_rdata != prev_rdata))
      fail("rvalid or rdata changed before rready");
    // No new request from the first AXI edge after a core reset took effect until initialization
    // ends. An answer raised at an AXI edge up to the reset edge shows at the first of these, so
    // answers are judged from the second. In test mode the reset acts at the first clk edge after
    // the pin falls, which the target sees one AXI edge late, so readies get the same allowance.
    if (model.seen_reset && !model.running && model.cycle > model.reset_at) core_closed_edges++;
    else core_closed_edges = 0;
    if (core_closed_edges >= (reset_in_test_mode ? 2 : 1) && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail("AXI ready high during core reset or initialization");
    if (core_closed_edges >= 2 && ((s_axi_bvalid && !prev_bvalid) || (s_axi_rvalid && !prev_rvalid)))
      fail("AXI answer during core reset or initialization");
    if (s_axi_bvalid && w_out == 0) fail("bvalid with no write in flight");
    if (s_axi_rvalid && r_out == 0) fail("rvalid with no read in flight");

    if (s_axi_bvalid && s_axi_bready) begin
      w_out--;
      b_hs_at = model.cycle;
      model.write_done();
    end
    if (s_axi_rvalid && s_axi_rready) begin
      r_out--;
      r_hs_at = model.cycle;
      r_data_seen = s_axi_rdata;
    end
    if (s_axi_awvalid && s_axi_awready) begin
      if (!s_axi_wvalid) fail("AXI took a write address without its data");
      w_out++;
      if (w_out > 1) fail("second write taken before the first was answered");
      aw_hs_at = model.cycle;
      model.write_accept(s_axi_awaddr, s_axi_wdata, s_axi_wstrb);
    end
    if (s_axi_wvalid && s_axi_wready && !s_axi_awvalid) fail("AXI took write data without its address");
    if (s_axi_arvalid && s_axi_arready) begin
      r_out++;
      if (r_out > 1) fail("second read taken before the first was answered");
      ar_hs_at = model.cycle;
    end
    prev_bvalid = s_axi_bvalid;
    prev_bready = s_axi_bready;
    prev_rvalid = s_axi_rvalid;
    prev_rready = s_axi_rready;
    prev_rdata = s_axi_rdata;
  endtask

  // ------------------------------------------------------------------
  // drivers; every test task runs at falling edges of clk

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  // to the falling edge just before rising edge number "at"
  task automatic wait_before(input longint at);
    if (model.cycle > at - 1) fail($sformatf("bench: cycle %0d already passed", at));
    while (model.cycle < at - 1) @(negedge clk);
  endtask

  task automatic enq_send(input int c, input int p);
    longint start;
    enq_conn = c[9:0];
    enq_ptr = p[10:0];
    enq_valid = 1;
    start = model.cycle;
    do begin
      @(negedge clk);
      if (model.cycle - start > ENQ_TIMEOUT) fail("enqueue not accepted");
    end while (enq_acc_at <= start);
    enq_valid = 0;
  endtask

  task automatic enq_new(input int c);
    enq_send(c, take_ptr());
  endtask

  // credit pulses: a mode, plus pulses planned for given cycles
  int     credit_mode = CR_OFF;
  real    trunk_period = 20.4;
  real    trunk_acc = 0.0;
  int     credit_permille = 0;
  longint credit_plan[$];

  task automatic plan_pulse(input longint at);
    credit_plan.push_back(at);
  endtask

  always @(negedge clk) begin : credit_driver
    bit pulse;
    longint next;
    int freed;
    pulse = 0;
    next = model.cycle + 1;
    case (credit_mode)
      CR_PLENTY: pulse = model.credit <= 12;
      CR_TRUNK: begin
        trunk_acc += 1.0;
        if (trunk_acc >= trunk_period) begin
          trunk_acc -= trunk_period;
          pulse = 1;
        end
      end
      CR_RANDOM: pulse = (rand32() % 1000) < credit_permille;
      CR_FRAMER: if (framer_on) begin
        // the trunk takes a cell every trunk_period cycles, or framer_release at once
        if (framer_release > 0) begin
          freed = (framer_release < framer_held) ? framer_release : framer_held;
          framer_held -= freed;
          framer_owed += freed;
          framer_release = 0;
        end
        if (framer_held > 0) begin
          framer_acc += 1.0;
          if (framer_acc >= trunk_period) begin
            framer_acc -= trunk_period;
            framer_held--;
            framer_owed++;
          end
        end else begin
          framer_acc = 0.0;
        end
        pulse = framer_owed > 0;
      end
      default: pulse = 0;
    endcase
    while (credit_plan.size() > 0 && credit_plan[0] < next) void'(credit_plan.pop_front());
    if (credit_plan.size() > 0 && credit_plan[0] == next) begin
      void'(credit_plan.pop_front());
      pulse = 1;
    end
    dep_credit = pulse;
  end

  // AXI master; bready and rready are random when axi_ready_random is set
  bit axi_ready_random = 0;

  always @(negedge clk)
    if (axi_aclk) begin
      s_axi_bready = axi_ready_random ? (rand32() % 3 != 0) : 1'b1;
      s_axi_rready = axi_ready_random ? (rand32() % 3 != 0) : 1'b1;
    end

  // to the next falling edge of clk that follows a rising edge of axi_aclk
  task automatic axi_step();
    @(negedge clk);
    while (!axi_aclk) @(negedge clk);
  endtask

  task automatic axi_align();
    if (!axi_aclk) @(negedge clk);
  endtask

  task automatic axi_write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb,
                           output bit ok);
    longint start;
    int epoch;
    ok = 0;
    axi_align();
    epoch = axi_epoch;
    s_axi_awaddr = addr;
    s_axi_awprot = 3'(rand32());
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    start = model.cycle;
    do begin
      axi_step();
      if (axi_epoch != epoch) return;
      if (model.cycle - start > AXI_TIMEOUT) fail($sformatf("AXI write to %04h not taken", addr));
    end while (aw_hs_at <= start);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    start = aw_hs_at;
    do begin
      axi_step();
      if (axi_epoch != epoch) return;
      if (model.cycle - start > AXI_TIMEOUT) fail($sformatf("AXI write to %04h not answered", addr));
    end while (b_hs_at <= start);
    ok = 1;
  endtask

  task automatic axi_read(input bit [15:0] addr, output bit [31:0] data, output longint k_ar,
                          output longint k_r, output bit ok);
    longint start;
    int epoch;
    ok = 0;
    data = 0;
    k_ar = 0;
    k_r = 0;
    axi_align();
    epoch = axi_epoch;
    s_axi_araddr = addr;
    s_axi_arprot = 3'(rand32());
    s_axi_arvalid = 1;
    start = model.cycle;
    do begin
      axi_step();
      if (axi_epoch != epoch) return;
      if (model.cycle - start > AXI_TIMEOUT) fail($sformatf("AXI read of %04h not taken", addr));
    end while (ar_hs_at <= start);
    s_axi_arvalid = 0;
    k_ar = ar_hs_at;
    do begin
      axi_step();
      if (axi_epoch != epoch) return;
      if (model.cycle - k_ar > AXI_TIMEOUT) fail($sformatf("AXI read of %04h not answered", addr));
    end while (r_hs_at <= k_ar);
    k_r = r_hs_at;
    data = r_data_seen;
    if (k_r - k_ar > max_read_cycles) max_read_cycles = int'(k_r - k_ar);
    ok = 1;
  endtask

  // address and data presented some AXI cycles apart, either one first
  task automatic axi_write_split(input bit [15:0] addr, input bit [31:0] data, input bit addr_first,
                                 input int gap);
    longint start;
    axi_align();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    if (addr_first) s_axi_awvalid = 1;
    else s_axi_wvalid = 1;
    start = model.cycle;
    repeat (gap) axi_step();
    if (aw_hs_at > start) fail("AXI took a write before both address and data were valid");
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    do begin
      axi_step();
      if (model.cycle - start > AXI_TIMEOUT) fail("split AXI write not taken");
    end while (aw_hs_at <= start);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    do begin
      axi_step();
      if (model.cycle - start > AXI_TIMEOUT) fail("split AXI write not answered");
    end while (b_hs_at <= aw_hs_at);
  endtask

  // A read judged by the model READ_AFTER cycles after its answer
  task automatic axi_check(input bit [15:0] addr, output bit [31:0] data);
    longint k_ar, k_r;
    bit ok;
    string err;
    axi_read(addr, data, k_ar, k_r, ok);
    if (!ok) return;
    while (model.cycle < k_r + READ_AFTER) @(negedge clk);
    err = model.check_read(addr, data, k_ar, k_r);
    if (err != "") fail(err);
    axi_align();
  endtask

  task automatic axi_expect(input bit [15:0] addr, input bit [31:0] value);
    bit [31:0] data;
    axi_check(addr, data);
    if (data !== value) fail($sformatf("word %04h reads %08h, expected %08h", addr, data, value));
  endtask

  task automatic axi_put(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hf);
    bit ok;
    axi_write(addr, data, strb, ok);
    if (!ok) fail($sformatf("bench: write to %04h dropped", addr));
  endtask

  task automatic set_desc(input int c, input int ip, input int lp, input int is, input int ls);
    axi_put(16'(8 * c), {lp[15:0], ip[15:0]});
    axi_put(16'(8 * c + 4), {ls[15:0], is[15:0]});
  endtask

  function automatic bit desc_ready(input int c);
    return model.desc_known[0][c] && model.desc_known[1][c] &&
           !model.desc_busy[0][c] && !model.desc_busy[1][c];
  endfunction

  // state word pair of connection c
  task automatic read_state(input int c, output bit [31:0] low, output bit [31:0] high);
    axi_check(16'(16'h2000 + 8 * c), low);
    axi_check(16'(16'h2004 + 8 * c), high);
  endtask

  // ------------------------------------------------------------------
  // common steps

  task automatic wait_init();
    longint start;
    start = model.cycle;
    while (!model.running) begin
      @(negedge clk);
      if (model.cycle - start > 2000) fail("initialization never ended");
    end
  endtask

  task automatic start_up();
    for (int p = 0; p < POINTERS; p++) begin
      ptr_state[p] = 0;
      free_ptrs.push_back(p);
    end
    for (int c = 0; c < CONNS; c++) quarantine[c] = 0;
    // both resets are low from time 0, for four AXI cycles and more
    wait_cycles(2 * RESET_DELAY + 2);
    rst_n = 1;
    axi_aresetn = 1;
    wait_init();
    axi_align();
  endtask

  task automatic wait_empty(input int max_cycles);
    longint start;
    start = model.cycle;
    while (model.cells > 0) begin
      @(negedge clk);
      if (model.cycle - start > max_cycles)
        fail($sformatf("%0d cells still queued %0d cycles into the drain", model.cells, max_cycles));
    end
  endtask

  task automatic drain(input int max_cycles);
    credit_mode = CR_PLENTY;
    wait_empty(max_cycles);
  endtask

  task automatic wait_conn_empty(input int c, input int max_cycles);
    longint start;
    start = model.cycle;
    while (model.count[c] > 0) begin
      @(negedge clk);
      if (model.cycle - start > max_cycles)
        fail($sformatf("connection %0d still holds %0d cells after %0d cycles", c, model.count[c], max_cycles));
    end
  endtask

  // spend leftover credit on a connection that is always eligible
  task automatic burn_credit(input int c);
    while (model.credit > 0) begin
      enq_new(c);
      wait_conn_empty(c, 400);
    end
  endtask

  // background reads of every kind of register
  bit reader_on = 0;
  bit reader_busy = 0;
  int reader_lo = 0;
  int reader_hi = 1023;

  task automatic reader_loop();
    bit [31:0] data;
    int c;
    reader_busy = 1;
    while (reader_on) begin
      c = urange(reader_lo, reader_hi);
      // words never written since power-up (descriptors, head and tail of a list never used)
      // are left alone: a four-state simulator reads X there
      case (urange(0, 11))
        0, 1, 2, 3: begin
          axi_check(16'(16'h2000 + 8 * c), data);
          if (model.ht_known[c]) axi_check(16'(16'h2004 + 8 * urange(0, 1023)), data);
        end
        4: axi_check(16'h4004, data);
        5: axi_check(16'h4008, data);
        6: axi_check(16'h4000, data);
        7, 8: if (desc_ready(c)) axi_check(16'(8 * c + 4 * urange(0, 1)), data);
        9: axi_check(unmapped_addr(), data);
        default: begin
          wait_cycles(urange(1, 24));
          axi_align();
        end
      endcase
    end
    reader_busy = 0;
  endtask

  task automatic reader_stop();
    reader_on = 0;
    while (reader_busy) @(negedge clk);
    axi_align();
  endtask

  function automatic bit [15:0] unmapped_addr();
    case (urange(0, 7))
      0: return 16'h400c;
      1: return 16'h4010;
      2: return 16'h5000;
      3: return 16'h7ffc;
      4: return 16'h8000;
      5: return 16'hc008;
      6: return 16'h6004;
      default: return 16'hfffc;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // +test=workload

  task automatic refill_loop();
    while (refill_on || refill_q.size() > 0) begin
      if (refill_q.size() > 0) enq_new(refill_q.pop_front());
      else @(negedge clk);
    end
  endtask

  task automatic test_workload();
    int ip, lp, is, ls;
    longint start_deps;
    real decision, insert;
    watchdog_cycles = 150000;
    credit_mode = CR_OFF;

    // every connection gets a descriptor and a first cell; credit is withheld so all stay backlogged
    fork
      // sustained rates add up to about 1.8 cells a slot
      for (int c = 0; c < CONNS; c++) begin
        ip = urange(64, 511);
        lp = urange(0, 255);
        is = urange(256, 1023);
        ls = urange(0, 2047);
        set_desc(c, ip, lp, is, ls);
      end
      begin
        for (int c = 0; c < CONNS; c++) begin
          while (!desc_ready(c)) @(negedge clk);
          enq_new(c);
        end
        for (int c = 1; c < CONNS; c += 2) enq_new(c);
      end
    join
    if (model.nback != CONNS) fail($sformatf("bench: only %0d connections backlogged", model.nback));

    // refill every list that a departure empties, with reads going on
    refill_on = 1;
    reader_lo = 0;
    reader_hi = CONNS - 1;
    reader_on = 1;
    fork
      refill_loop();
      reader_loop();
    join_none
    credit_mode = CR_PLENTY;
    while (dep_seen < 16) @(negedge clk);
    meas_on = 1;

    // once every list holds one cell, each departure empties a list and its refill inserts
    while (model.cells != CONNS || model.nback != CONNS) begin
      @(negedge clk);
      if (dep_seen > 4 * CONNS) fail("bench: lists never settled to one cell each");
    end
    start_deps = dep_seen;
    ins_on = 1;
    while (dep_seen < start_deps + CONNS) @(negedge clk);
    meas_on = 0;
    ins_on = 0;
    refill_on = 0;
    reader_stop();
    drain(40000);

    decision = real'(meas_last - meas_first) / real'(meas_n - 1);
    insert = real'(ins_last - ins_first) / real'(ins_n - 1);
    $display("FIGURE decision_interval_cycles %0.2f", decision);
    $display("FIGURE insert_interval_cycles %0.2f", insert);
    $display("FIGURE backlogged_connections %0d", model.peak_back);
    $display("FIGURE gcra_violations %0d", model.gcra_violations);
    if (meas_n < 1000 || ins_n < 500) fail("bench: too few departures measured");
  endtask

  // ------------------------------------------------------------------
  // +test=ramp: credit at the trunk rate, with the number of busy connections ramped up and down

  task automatic test_ramp();
    int active;
    longint stop_at;
    watchdog_cycles = 60000;
    for (int c = 0; c < 64; c++) set_desc(c, urange(1, 10), urange(0, 3), urange(4, 40), urange(0, 100));
    credit_mode = CR_OFF;
    for (int k = 0; k < 4; k++) plan_pulse(model.cycle + 3 + k);
    wait_cycles(6);
    trunk_acc = 0.0;
    credit_mode = CR_TRUNK;
    for (int phase = 0; phase < 24; phase++) begin
      active = (phase < 12) ? 1 + phase * 5 : 1 + (23 - phase) * 5;
      stop_at = model.cycle + 800;
      while (model.cycle < stop_at) begin
        int c;
        c = urange(0, active - 1);
        if (model.count[c] < 3 && free_ptrs.size() > 0) enq_new(c);
        else @(negedge clk);
      end
    end
    drain(20000);
  endtask

  // ------------------------------------------------------------------
  // +test=heap_spacing: inserts timed against the departures' heap updates

  int offset_hits[64];

  // One departure of an idle connection at slot t leaves its second cell with E = t + I
  // exactly. The credit pulse comes early in a chosen slot. I is written before the cells
  // arrive, since a write to a backlogged connection lengthens the latency bound.
  task automatic place_entry(input int c, input longint at);
    longint t, pulse;
    t = model.now_slot() + 10;
    pulse = model.init_cycle + SLOT * t + 2;
    set_desc(c, int'(at - t), 0, 1, 0);
    enq_new(c);
    enq_new(c);
    if (model.vis[c] > pulse) fail($sformatf("bench: connection %0d not visible by the credit pulse", c));
    plan_pulse(pulse);
    while (model.count[c] == 2) @(negedge clk);
    if (model.e_lo[c] != at || model.e_hi[c] != at)
      fail($sformatf("bench: entry of connection %0d placed at %0d..%0d, not %0d",
                     c, model.e_lo[c], model.e_hi[c], at));
  endtask

  // A connection that sends once a slot keeps the minimum after each departure, and its new
  // E is compared with the heap's root, which waits a little later. The two entries waiting
  // at slots 170 and 341 (0_1010_1010 and 1_0101_0101) make these pairs of times cross a carry
  // at every bit up to bit 8, so this must start before slot 43.
  task automatic carry_sweep(input int fast, input int first);
    place_entry(first, 170);
    place_entry(first + 1, 341);
    if (model.now_slot() > 40) fail("bench: carry sweep starts too late");
    set_desc(fast, 1, 0, 1, 0);
    credit_mode = CR_PLENTY;
    while (model.count[first] + model.count[first + 1] > 0) begin
      if (model.count[fast] < 3) enq_new(fast);
      else @(negedge clk);
    end
    wait_conn_empty(fast, 400);
    credit_mode = CR_OFF;
  endtask

  task automatic test_heap_spacing();
    int target, o, kind;
    longint d, a;
    watchdog_cycles = 60000;
    for (int k = 0; k < 64; k++) offset_hits[k] = 0;
    carry_sweep(200, 201);
    // background 0..31, fresh 32..95, seasoned 96..159
    for (int c = 0; c < 32; c++) set_desc(c, 24 + c % 25, c % 3, 1 + c % 5, 0);
    for (int c = 32; c < 96; c++) set_desc(c, 1, 0, 1, 0);
    for (int c = 96; c < 160; c++) set_desc(c, 20 + c - 96, 0, 1, 0);

    credit_mode = CR_PLENTY;
    for (int c = 96; c < 160; c++) enq_new(c);
    wait_empty(4000);
    for (int c = 0; c < 32; c++) begin
      enq_new(c);
      enq_new(c);
    end

    for (int n = 0; n < 480; n++) begin
      d = dep_seen;
      while (dep_seen == d) @(negedge clk);
      d = last_dep_at;
      o = 1 + n % 40;
      kind = n % 3;
      target = -1;
      if (kind == 0 && model.count[model.last_conn] == 0 && model.last_conn >= 32) target = model.last_conn;
      if (target < 0 && kind != 2) target = urange(32, 95);
      if (target < 0 || model.count[target] != 0) target = urange(96, 159);
      if (model.count[target] != 0) continue;
      wait_before(d + o);
      enq_new(target);
      a = enq_acc_at;
      if (a - last_dep_at < 64) offset_hits[a - last_dep_at]++;
      for (int c = 0; c < 32; c++)
        if (model.count[c] < 2) enq_new(c);
    end
    drain(20000);
    begin
      int hit;
      hit = 0;
      for (int k = 0; k < SLOT; k++) if (offset_hits[k] > 0) hit++;
      $display("heap_spacing: inserts landed at %0d of the 16 cycle offsets after a departure", hit);
    end
  endtask

  // ------------------------------------------------------------------
  // +test=onecell: a lone head cell waits for credit while a second cell arrives

  // The credit pulse comes 12 cycles on, or at the first cycle after that which is in the
  // given phase of the slot; the second cell is offered j cycles after the pulse.
  task automatic onecell_case(input int x, input int burner, input int j, input int phase);
    longint a1, p;
    burn_credit(burner);
    enq_new(x);
    a1 = enq_acc_at;
    wait_cycles(64);
    p = model.cycle + 12;
    if (phase >= 0)
      while ((p - model.init_cycle) % SLOT != phase) p++;
    plan_pulse(p);
    wait_before(p + j);
    enq_new(x);
    while (model.count[x] > 0) begin
      wait_cycles(4);
      if (model.credit == 0 && model.count[x] > 0 && model.cycle - last_dep_at >= SLOT)
        plan_pulse(model.cycle + 2);
      if (model.cycle - a1 > 3000) fail($sformatf("connection %0d not drained", x));
    end
  endtask

  // A departure early in the run leaves E = TAT - L below time 0, so the entry that waits
  // for credit wraps to the top of the time range. now must go on advancing meanwhile.
  task automatic wrapped_head(input int x);
    bit [31:0] data, low, high;
    set_desc(x, 2, 60000, 3, 60000);
    enq_new(x);
    enq_new(x);
    enq_new(x);
    wait_cycles(64);
    plan_pulse(model.cycle + 2);
    while (model.count[x] == 3) @(negedge clk);
    if (model.e_hi[x] >= 0) fail("bench: eligible time did not wrap");
    wait_cycles(80);
    axi_check(16'h4004, data);
    read_state(x, low, high);
    wait_cycles(40);
    axi_check(16'h4004, data);
    plan_pulse(model.cycle + 2);
    plan_pulse(model.cycle + 3);
    wait_conn_empty(x, 400);
  endtask

  task automatic test_onecell();
    int x, burner, y;
    bit [31:0] low, high;
    watchdog_cycles = 60000;
    burner = 1000;
    set_desc(burner, 0, 0, 0, 0);
    credit_mode = CR_OFF;
    wrapped_head(990);
    for (int variant = 0; variant < 2; variant++) begin
      if (variant == 1) begin
        // four connections with later eligible times stay in the heap behind x
        for (y = 900; y < 904; y++) begin
          set_desc(y, 40 + 20 * (y - 900), 0, 1, 0);
          enq_new(y);
          enq_new(y);
          plan_pulse(model.cycle + 2);
          wait_cycles(24);
        end
      end
      for (int j = -6; j <= 12; j++) begin
        x = 100 + 20 * variant + j + 6;
        set_desc(x, 1, 0, 1, 0);
        onecell_case(x, burner, j, -1);
      end
    end

    // Departures in every cycle of the slot, with the second cell close to the credit. I_p is
    // large and L_p one less, so E is as above while TAT_p stays ahead of now, where the state
    // read shows exactly which t each departure used.
    for (int phase = 0; phase < SLOT; phase++)
      for (int j = -2; j <= 2; j++) begin
        x = 140 + 5 * phase + j + 2;
        set_desc(x, 20, 19, 1, 0);
        onecell_case(x, burner, j, phase);
        read_state(x, low, high);
      end
    drain(30000);
  endtask

  // ------------------------------------------------------------------
  // +test=swap_window: an enqueue to an empty connection, with an E below the heap's minimum,
  // lands in each cycle of the slot after a departure

  int swap_delta = -1;

  task automatic swap_scenario(input int s, input int o, output int got);
    int p, n;
    longint d, a, b;
    p = 300 + 8 * s;
    n = p + 4;
    set_desc(p, 6, 0, 1, 0);
    for (int q = 1; q <= 3; q++) set_desc(p + q, 12 + 2 * q, 0, 1, 0);
    set_desc(n, 1, 0, 1, 0);
    enq_new(p);
    enq_new(p);
    for (int q = 1; q <= 3; q++) begin
      enq_new(p + q);
      enq_new(p + q);
    end
    while (model.count[p] != 1) @(negedge clk);
    // the second departure of p is the trigger
    if (o == 0) begin
      b = model.init_cycle + SLOT * model.e_lo[p];
      b = (b > model.vis[p]) ? b : model.vis[p];
      wait_before(b + swap_delta);
      enq_new(n);
      a = enq_acc_at;
      while (model.count[p] != 0) @(negedge clk);
      d = model.last_dep_of[p];
    end else begin
      while (model.count[p] != 0) @(negedge clk);
      d = model.last_dep_of[p];
      b = model.init_cycle + SLOT * (model.slot_at(d));
      if (d - b >= 0 && swap_delta < 0) swap_delta = int'(d - b);
      wait_before(d + o);
      enq_new(n);
      a = enq_acc_at;
    end
    got = int'(a - d);
    for (int q = 0; q <= 4; q++) wait_conn_empty(p + q, 2000);
  endtask

  task automatic test_swap_window();
    int got, hit;
    int hits[16];
    watchdog_cycles = 60000;
    credit_mode = CR_PLENTY;
    for (int k = 0; k < 16; k++) hits[k] = 0;
    for (int s = 0; s < 16; s++) begin
      int o;
      o = (s + 1) % 16;
      swap_scenario(s, o, got);
      if (got >= 0 && got < 16) hits[got]++;
    end
    // offsets missed because enq_ready was low get another try
    for (int s = 16; s < 40; s++) begin
      int o;
      o = -1;
      for (int k = 15; k >= 0; k--) if (hits[k] == 0) o = k;
      if (o < 0) break;
      swap_scenario(s % 40, o, got);
      if (got >= 0 && got < 16) hits[got]++;
    end
    hit = 0;
    for (int k = 0; k < 16; k++) if (hits[k] > 0) hit++;
    $display("swap_window: enqueues landed at %0d of the 16 offsets after a departure", hit);
    drain(20000);
  endtask

  // ------------------------------------------------------------------
  // +test=reset_core

  task automatic core_reset_pulse(input int low_cycles, output longint rise);
    rst_n = 0;
    wait_cycles(low_cycles);
    rst_n = 1;
    rise = model.cycle + 1;
  endtask

  task automatic test_reset_core();
    longint t0, t_low, rise, init_len, predicted, edge_at;
    bit [31:0] data, d3;
    watchdog_cycles = 60000;
    for (int c = 0; c < 48; c++) set_desc(c, urange(1, 20), urange(0, 5), urange(1, 40), urange(0, 50));

    // traffic that leaves cells queued, reads going on
    credit_mode = CR_RANDOM;
    credit_permille = 40;
    reader_lo = 0;
    reader_hi = 47;
    reader_on = 1;
    fork
      reader_loop();
    join_none
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < 48; c++) enq_new(c);
    wait_cycles(200);
    reader_stop();
    credit_mode = CR_OFF;
    if (model.cells < 20) fail("bench: too few cells queued before the reset");

    // a read and a write accepted just before rst_n falls, answered before the reset takes effect
    // or after initialization
    t0 = model.cycle;
    t_low = 0;
    rise = 0;
    fork
      axi_check(16'h0018, d3);
      axi_put(16'h0020, 32'h0055_0033);
      begin
        while (!(ar_hs_at > t0 && aw_hs_at > t0)) @(negedge clk);
        rst_n = 0;
        t_low = model.cycle;
        rise = t_low + 7;
        // Pulses up to the edge at which the reset takes effect count and are cleared with the
        // counter. Those while dep_credit_ready is low, up to the edge at which the reset ends,
        // are not counted.
        plan_pulse(t_low + 3);
        plan_pulse(t_low + RESET_DELAY);
        plan_pulse(t_low + RESET_DELAY + 1);
        plan_pulse(rise);
        plan_pulse(rise + RESET_DELAY - 1);
        plan_pulse(rise + RESET_DELAY);
        plan_pulse(rise + 50);
        plan_pulse(rise + 51);
        plan_pulse(rise + 300);
        $display("reset_core: %0d cells queued, read %0s and write %0s at the reset", model.cells,
                 (r_hs_at > t0) ? "answered" : "pending", (b_hs_at > t0) ? "answered" : "pending");
        wait_cycles(6);
        rst_n = 1;
        // offered through initialization, taken in its first cycle
        enq_new(7);
      end
    join
    init_len = model.init_cycle - rise;
    $display("reset_core: initialization took %0d cycles after rst_n rose", init_len);
    if (model.last_dep_of[7] < 0 && model.count[7] != 1) fail("bench: cell offered through initialization lost");

    axi_expect(16'h0020, 32'h0055_0033);
    axi_check(16'h4008, data);
    axi_check(16'h4004, data);
    axi_check(16'h4000, data);
    for (int c = 0; c < 48; c += 5) read_state(c, data, data);
    for (int c = 0; c < 48; c++) axi_check(16'(8 * c + 4), data);

    // fresh cells on the old connections, then drain
    for (int c = 0; c < 48; c++) enq_new(c);
    drain(8000);

    // second reset: every port used in the first cycle after initialization
    credit_mode = CR_OFF;
    core_reset_pulse(4, rise);
    predicted = rise + init_len;
    plan_pulse(predicted);
    edge_at = predicted;
    if (((edge_at - last_axi_edge) % 2) != 0) edge_at++;
    fork
      begin
        // held through initialization
        wait_cycles(100);
        axi_put(16'h0030, 32'h1234_0003);
      end
      begin
        wait_before(edge_at - 1);
        axi_check(16'h4004, data);
      end
      begin
        wait_before(predicted);
        enq_new(9);
      end
    join
    if (model.init_cycle != predicted)
      $display("note: second initialization ended at %0d, predicted %0d", model.init_cycle, predicted);
    if (ar_hs_at < model.init_cycle) fail("bench: read taken before initialization ended");
    axi_expect(16'h0030, 32'h1234_0003);
    axi_check(16'h4008, data);
    wait_conn_empty(9, 200);
    drain(2000);

    // rst_n falls while awready, then arready, is high. The request is taken at the next AXI
    // edge, before the reset takes effect, and carried out and answered by the end of
    // initialization. The second reset is taken in test mode, where the pin reaches the reset
    // logic without the synchronizer, so the reset acts at the next clk edge.
    for (int k = 0; k < 2; k++) begin
      fork
        if (k == 0) axi_put(16'h0040, 32'h0021_0005);
        else axi_check(16'h0020, data);
        begin
          while (!(s_axi_awready || s_axi_arready)) @(negedge clk);
          t_low = model.cycle;
          test_mode = (k == 1);
          core_reset_pulse(RESET_DELAY, rise);
          wait_cycles(4);
          test_mode = 0;
        end
      join
      $display("reset_core: request taken %0d cycles after rst_n fell, the reset took effect after %0d",
               ((k == 0) ? aw_hs_at : ar_hs_at) - t_low, model.reset_at - t_low);
    end
    axi_expect(16'h0040, 32'h0021_0005);
    enq_new(8);
    drain(2000);

    // A descriptor write met by a core reset 0 to 7 cycles after it was taken, with traffic on
    // connections 0 to 47. The write is carried out and answered, and no other word moves.
    for (int c = 48; c < 56; c++) set_desc(c, urange(1, 20), urange(0, 5), urange(1, 40), urange(0, 50));
    credit_mode = CR_RANDOM;
    credit_permille = 60;
    traffic_lo = 0;
    traffic_hi = 47;
    traffic_depth = 3;
    traffic_on = 1;
    fork
      traffic_loop(4);
    join_none
    for (int phase = 0; phase < 8; phase++) begin
      int c, h;
      wait_cycles(urange(100, 300));
      axi_align();
      c = 48 + phase;
      h = phase % 2;
      t0 = model.cycle;
      fork
        axi_put(16'(8 * c + 4 * h), ~model.desc_cur[h][c]);
        begin
          while (aw_hs_at <= t0) @(negedge clk);
          wait_cycles(phase);
          core_reset_pulse(5, rise);
        end
      join
      $display("reset_core: write to %04h answered %0d cycles after it was taken, %0d cells queued",
               8 * c + 4 * h, b_hs_at - aw_hs_at, model.cells);
      axi_check(16'(8 * c), data);
      axi_check(16'(8 * c + 4), data);
    end
    traffic_stop();
    for (int c = 0; c < 56; c++) begin
      axi_check(16'(8 * c), data);
      axi_check(16'(8 * c + 4), data);
    end
    drain(8000);
  endtask

  // ------------------------------------------------------------------
  // +test=reset_axi


  task automatic traffic_loop(input int max_gap);
    int c;
    traffic_busy = 1;
    while (traffic_on) begin
      c = urange(traffic_lo, traffic_hi);
      if (!quarantine[c] && model.count[c] < traffic_depth && free_ptrs.size() > 64 && model.cells < 1500)
        enq_new(c);
      if (max_gap > 0) wait_cycles(urange(0, max_gap));
      else @(negedge clk);
    end
    traffic_busy = 0;
  endtask

  task automatic traffic_stop();
    traffic_on = 0;
    while (traffic_busy) @(negedge clk);
  endtask

  // The pin stays low for more than RESET_DELAY AXI cycles. With early set, the next request is
  // presented from the first edge after the pin rises, the earliest that AXI allows, while the
  // synchronizer still holds the target in reset.
  task automatic axi_reset_pulse(input bit early = 0);
    axi_aresetn = 0;
    axi_epoch++;
    // The target takes a request when it sees it, before the handshake, and hears of the reset
    // only when it takes effect. A request still presented is therefore in flight.
    if (s_axi_awvalid && s_axi_wvalid && w_out == 0) begin
      w_out++;
      model.write_accept(s_axi_awaddr, s_axi_wdata, s_axi_wstrb);
    end
    if (s_axi_arvalid && r_out == 0) r_out++;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    wait_cycles(2 * RESET_DELAY + 2);
    axi_aresetn = 1;
    // to the drive point before the first edge after the synchronizer lets go
    while (axi_high_edges < (early ? 1 : RESET_DELAY)) @(negedge clk);
    axi_align();
  endtask

  task automatic test_reset_axi();
    int w;
    longint t0, k_ar, k_r;
    bit [31:0] data;
    bit ok;
    string err;
    watchdog_cycles = 40000;
    w = 40;
    for (int c = 0; c < 32; c++) set_desc(c, urange(1, 16), urange(0, 4), urange(1, 30), urange(0, 40));
    set_desc(w, 5, 0, 5, 0);
    credit_mode = CR_RANDOM;
    credit_permille = 70;
    traffic_on = 1;
    fork
      traffic_loop(6);
    join_none
    wait_cycles(600);

    // a write in flight when the AXI reset comes
    t0 = model.cycle;
    fork
      axi_write(16'(8 * w), 32'h0003_0009, 4'hf, ok);
      axi_read(16'h0008, data, k_ar, k_r, ok);
      begin
        while (aw_hs_at <= t0) @(negedge clk);
        axi_reset_pulse();
      end
    join
    axi_check(16'(8 * w), data);
    err = model.desc_settle(0, w, data);
    if (err != "") fail(err);
    $display("reset_axi: write dropped by the reset %0s", (data == 32'h0003_0009) ? "took effect" : "did not take effect");
    axi_expect(16'(8 * w + 4), 32'h0000_0005);

    // a read in flight; the first request after the reset is a write
    wait_cycles(100);
    t0 = model.cycle;
    fork
      axi_read(16'h4004, data, k_ar, k_r, ok);
      begin
        while (ar_hs_at <= t0) @(negedge clk);
        axi_reset_pulse(1);
      end
    join
    axi_put(16'(8 * w + 4), 32'h0002_0007);
    axi_expect(16'(8 * w + 4), 32'h0002_0007);

    // reset with nothing in flight; first request a read
    wait_cycles(50);
    axi_reset_pulse(1);
    axi_check(16'h4004, data);
    axi_check(16'h4008, data);
    for (int c = 0; c < 32; c += 3) read_state(c, data, data);

    // axi_aresetn falls 1 to 10 cycles after a descriptor write to a connection with traffic is
    // presented. The write may or may not take effect, but the half then reads old or new, never
    // a mixture, and the cells go on conforming. Every byte that can differ without slowing the
    // connection to a crawl does.
    for (int phase = 0; phase < 10; phase++) begin
      int c, h;
      bit [31:0] old_pair, new_pair;
      wait_cycles(urange(20, 80));
      c = 3 * phase;
      for (int k = 0; k < 32 && model.count[c] == 0; k++) c = (3 * phase + k) % 32;
      h = phase % 2;
      old_pair = model.desc_cur[h][c];
      new_pair = {16'h0100 | 16'(old_pair[23:16] + 5), 16'(((h == 0) ? 17 : 31) - int'(old_pair[15:0]))};
      axi_align();
      t0 = model.cycle;
      fork
        axi_write(16'(8 * c + 4 * h), new_pair, 4'hf, ok);
        begin
          wait_cycles(1 + phase);
          axi_reset_pulse(phase % 3 == 0);
        end
      join
      axi_check(16'(8 * c + 4 * h), data);
      err = model.desc_settle(h, c, data);
      if (err != "") fail(err);
      $display("reset_axi: write to connection %0d with %0d cells %0s, reset %0d cycles after it was presented, %0s",
               c, model.count[c], (aw_hs_at > t0) ? ((b_hs_at > aw_hs_at) ? "answered" : "handshake only") : "no handshake",
               1 + phase, (data == new_pair) ? "new value" : "old value");
    end

    wait_cycles(400);
    traffic_stop();
    drain(6000);
  endtask

  // ------------------------------------------------------------------
  // +test=framer_reset

  task automatic test_framer_reset();
    longint rise;
    bit [31:0] data;
    watchdog_cycles = 40000;
    for (int c = 0; c < 32; c++) set_desc(c, urange(1, 4), urange(0, 2), urange(1, 8), urange(0, 20));
    framer_depth = 8;
    framer_held = 0;
    framer_owed = framer_depth;
    framer_acc = 0.0;
    framer_on = 1;
    credit_mode = CR_FRAMER;
    traffic_lo = 0;
    traffic_hi = 31;
    traffic_depth = 3;
    traffic_on = 1;
    fork
      traffic_loop(0);
    join_none
    wait_cycles(3000);
    if (framer_peak < framer_depth) fail($sformatf("bench: framer never filled (peak %0d)", framer_peak));

    // A core reset alone while the framer holds cells and owes credits. The trunk takes three
    // cells at once just before the reset takes effect, so the credits for them are still owed.
    while (framer_held < 4) @(negedge clk);
    rst_n = 0;
    wait_cycles(2);
    framer_release = 3;
    wait_cycles(3);
    rst_n = 1;
    $display("framer_reset: core reset with %0d cells in the framer and %0d credits owed",
             framer_held_at_reset, framer_owed_at_reset);
    if (framer_held_at_reset < 1 || framer_owed_at_reset < 1)
      fail("bench: the framer held no cell or owed no credit when the reset took effect");
    wait_init();
    if (model.credit > framer_depth - framer_held)
      fail("shaper holds more credit than the framer has room");
    axi_check(16'h4008, data);
    resumed_after_reset(3000);

    // Power-up order: the framer is reset with the core and leaves its own reset first. It
    // drives dep_credit while dep_credit_ready is low, which must not count, and grants its
    // free places again once dep_credit_ready rises.
    rst_n = 0;
    framer_on = 0;
    framer_held = 0;
    framer_owed = 0;
    framer_acc = 0.0;
    while (!model.in_reset) @(negedge clk);
    wait_cycles(6);
    framer_owed = framer_depth;
    framer_on = 1;
    unready_pulses = 0;
    wait_cycles(30);
    rst_n = 1;
    wait_init();
    $display("framer_reset: %0d credit pulses while dep_credit_ready was low", unready_pulses);
    if (unready_pulses < 20) fail("bench: the framer sent too few pulses during the core reset");
    axi_check(16'h4008, data);
    axi_check(16'h4000, data);
    resumed_after_reset(3000);

    // The framer idle and every credit held by the shaper when the core is reset, so only the
    // grant after the reset can start the link again
    traffic_stop();
    wait_empty(12000);
    while (framer_held > 0 || framer_owed > 0) @(negedge clk);
    wait_cycles(4);
    if (model.credit != framer_depth)
      fail($sformatf("bench: the shaper holds %0d credits with the framer idle", model.credit));
    core_reset_pulse(5, rise);
    wait_init();
    for (int c = 0; c < 8; c++) begin
      enq_new(c);
      enq_new(c);
    end
    wait_empty(4000);
    wait_cycles(400);
    framer_on = 0;
  endtask

  task automatic resumed_after_reset(input int cycles);
    longint deps;
    deps = dep_seen;
    wait_cycles(cycles);
    $display("framer_reset: %0d departures in the %0d cycles after initialization", dep_seen - deps, cycles);
    if (dep_seen - deps < cycles / 30)
      fail($sformatf("traffic did not resume after the core reset: %0d departures in %0d cycles",
                     dep_seen - deps, cycles));
  endtask

  // ------------------------------------------------------------------
  // +test=registers

  // One half of connection c is rewritten from old_pair to new_pair ({L, I}) while its first
  // cell departs; other_pair fills the other half. The pairs are picked so that every mix of
  // old and new I and L gives a different TAT or E, and the state read tells which I was used.
  task automatic race_scenario(input int c, input int h, input int delay, input bit [31:0] old_pair,
                               input bit [31:0] new_pair, input bit [31:0] other_pair);
    bit [31:0] low, high;
    longint k_ar, k_r, t;
    bit ok;
    string err;
    if (h == 0) set_desc(c, old_pair[15:0], old_pair[31:16], other_pair[15:0], other_pair[31:16]);
    else set_desc(c, other_pair[15:0], other_pair[31:16], old_pair[15:0], old_pair[31:16]);
    burn_credit(1000);
    enq_new(c);
    enq_new(c);
    wait_cycles(60);
    model.race_begin(h, c, old_pair, new_pair);
    axi_align();
    if (delay >= 2) begin
      plan_pulse(model.cycle + delay);
    end else begin
      plan_pulse(model.cycle + 2);
      wait_cycles(2 - delay);
      axi_align();
    end
    axi_put(16'(8 * c + 4 * h), new_pair);
    while (model.count[c] == 2) @(negedge clk);
    wait_cycles(24);
    axi_check(16'(16'h2000 + 8 * c), low);
    axi_read(16'(16'h2004 + 8 * c), high, k_ar, k_r, ok);
    err = model.resolve(c, low, high, k_r);
    if (err != "") fail(err);
    model.race_end(h, c);
    // the connection was idle, so its TAT was at or before t and now holds t + I
    t = model.slot_at(model.last_dep_of[c]);
    $display("registers: half %0d rewritten, departure %0d cycles after the write was answered, %s pair used",
             h, model.last_dep_of[c] - b_hs_at,
             (((h == 0) ? model.tat_p[c][0] : model.tat_s[c][0]) == t + old_pair[15:0]) ? "old" : "new");
    plan_pulse(model.cycle + 2);
    wait_conn_empty(c, 3000);
  endtask

  task automatic test_registers();
    bit [31:0] data, low, high, want;
    int conns[10];
    longint rise;
    watchdog_cycles = 80000;
    credit_mode = CR_OFF;
    set_desc(1000, 0, 0, 0, 0);

    // descriptor words across the whole map
    conns = '{0, 1, 2, 255, 256, 511, 512, 682, 1022, 1023};
    foreach (conns[k]) set_desc(conns[k], 16'h1111 * (k + 1), 16'hfedc - k, 16'h0f0f ^ k, 16'h8000 | k);
    foreach (conns[k]) begin
      axi_expect(16'(8 * conns[k]), {16'(16'hfedc - k), 16'(16'h1111 * (k + 1))});
      axi_expect(16'(8 * conns[k] + 4), {16'(16'h8000 | k), 16'(16'h0f0f ^ k)});
    end
    for (int k = 0; k < 32; k++) begin
      int c;
      c = urange(800, 999);
      axi_put(16'(8 * c + 4 * (k % 2)), rand32());
      axi_check(16'(8 * c + 4 * (k % 2)), data);
    end

    // byte strobes
    axi_put(16'h0028, 32'h0000_0000);
    want = 0;
    for (int b = 0; b < 4; b++) begin
      axi_put(16'h0028, 32'hffff_ffff, 4'(1 << b));
      want[8 * b +: 8] = 8'hff;
      axi_expect(16'h0028, want);
    end
    axi_put(16'h0028, 32'h0123_4567, 4'h0);
    axi_expect(16'h0028, 32'hffff_ffff);
    axi_put(16'h002c, 32'h89ab_cdef);
    axi_put(16'h002c, 32'h0000_0000, 4'b0101);
    axi_expect(16'h002c, 32'h8900_cd00);
    axi_put(16'h002c, 32'h7654_3210, 4'b1010);
    axi_expect(16'h002c, 32'h7600_3200);

    // address and data apart
    axi_write_split(16'h0048, 32'h1357_9bdf, 1, 3);
    axi_expect(16'h0048, 32'h1357_9bdf);
    axi_write_split(16'h004c, 32'h2468_ace0, 0, 2);
    axi_expect(16'h004c, 32'h2468_ace0);

    // a read and a write in flight together
    fork
      axi_put(16'h0050, 32'h0f1e_2d3c);
      begin
        axi_check(16'h0050, data);
        axi_check(16'h0048, data);
      end
    join
    axi_expect(16'h0050, 32'h0f1e_2d3c);

    // unmapped and read-only words
    for (int k = 0; k < 8; k++) begin
      bit [15:0] a;
      a = unmapped_addr();
      axi_put(a, 32'hdead_beef);
      axi_expect(a, 32'h0);
    end
    axi_put(16'h8000, 32'hdead_beef);
    axi_put(16'h8004, 32'hdead_beef);
    axi_put(16'hc7f8, 32'hdead_beef);
    axi_expect(16'h0000, {16'hfedc, 16'h1111});
    axi_expect(16'h0004, {16'h8000, 16'h0f0f});
    axi_expect(16'h07f8, {16'hfed9, 16'h4444});
    axi_put(16'h2000, 32'hffff_ffff);
    axi_put(16'h2004, 32'hffff_ffff);
    axi_put(16'h4004, 32'hffff_ffff);
    axi_put(16'h4008, 32'hffff_ffff);
    axi_expect(16'h4000, 32'h1);
    axi_expect(16'h4008, 32'h0);
    axi_check(16'h4004, data);
    wait_cycles(300);
    axi_check(16'h4004, data);

    // credit count and credit_overflow
    for (int k = 0; k < 17; k++) plan_pulse(model.cycle + 2 + k);
    wait_cycles(24);
    axi_expect(16'h4008, 32'd15);
    axi_expect(16'h4000, 32'h3);
    axi_put(16'h4000, 32'h0000_0000);
    axi_expect(16'h4000, 32'h3);
    axi_put(16'h4000, 32'h0000_0002, 4'b1110);
    axi_expect(16'h4000, 32'h3);
    axi_put(16'h4000, 32'hffff_fffd);
    axi_expect(16'h4000, 32'h3);
    axi_put(16'h4000, 32'hffff_ffff, 4'b0001);
    axi_expect(16'h4000, 32'h1);
    axi_expect(16'h4008, 32'd15);
    plan_pulse(model.cycle + 2);
    wait_cycles(6);
    axi_expect(16'h4000, 32'h3);
    axi_put(16'h4000, 32'h0000_0002);
    axi_expect(16'h4000, 32'h1);

    // state words and the captured high word
    set_desc(7, 60, 0, 1, 0);
    set_desc(8, 1, 0, 1, 0);
    enq_new(8);
    wait_conn_empty(8, 200);
    set_desc(9, 50000, 0, 40000, 0);
    enq_new(9);
    wait_conn_empty(9, 200);
    read_state(9, low, high);
    enq_new(7);
    enq_new(7);
    enq_new(7);
    while (model.count[7] == 3) @(negedge clk);
    wait_cycles(40);
    axi_check(16'h2038, low);
    axi_check(16'(16'h2004 + 8 * 300), high);
    if (high[30] != 1 || high[18:8] != 11'(model.head[7]) || high[29:19] != 11'(model.tail[7]))
      fail($sformatf("state high word %08h: head, tail or backlogged wrong", high));
    axi_expect(16'h203c, high);
    axi_check(16'h2040, low);
    axi_check(16'h203c, high);
    if (high[30] != 0) fail("idle connection reads as backlogged");
    axi_check(16'h2038, low);
    axi_check(16'h2044, high);
    credit_mode = CR_PLENTY;
    wait_conn_empty(7, 3000);
    credit_mode = CR_OFF;

    // a descriptor half rewritten while its connection departs
    for (int k = 0; k < 9; k++) begin
      race_scenario(20 + k, 0, 4 * k - 10, {16'd0, 16'd30}, {16'd20, 16'd60}, {16'd0, 16'd1});
      race_scenario(40 + k, 1, 4 * k - 10, {16'd0, 16'd30}, {16'd20, 16'd60}, {16'd0, 16'd1});
      race_scenario(60 + k, 0, 4 * k - 10, {16'd20, 16'd60}, {16'd0, 16'd30}, {16'd0, 16'd1});
    end
    drain(4000);

    // descriptor writes to backlogged connections, from slot 0 after a core reset
    credit_mode = CR_OFF;
    core_reset_pulse(RESET_DELAY, rise);
    wait_init();
    axi_align();
    example_setup(400);
    credit_mode = CR_PLENTY;
    deep_tighten(410, 411);
    loosen(420);
    wait_conn_empty(400, 20000);
    $display("registers: connection 400 left at slot %0d after L_p = 0 at slot 20",
             model.slot_at(model.last_dep_of[400]));
    if (model.slot_at(model.last_dep_of[400]) < 1100)
      fail($sformatf("connection 400 left at slot %0d, before slot 1100", model.slot_at(model.last_dep_of[400])));
    credit_mode = CR_OFF;
    for (int k = 0; k < 8; k++) next_to_depart(430 + k, 2 + 4 * k);
    drain(4000);

    // several waiting connections tightened, then put back one after the other
    tighten_chain(600, 3, 0);
    tighten_chain(610, 5, 3);
    tighten_chain(620, 8, 0);
    tighten_chain(630, 8, 40);
  endtask

  // n connections wait with E one slot apart and no credit, and a later connection z waits
  // behind them. L_s = 0 moves every one of the n to TAT_s, about 100 slots on, so a single
  // credit given delay cycles after the last write is taken must pass all n and send z,
  // within 6 + 16 n cycles. The earliest of the n is written last. If the credit comes before
  // that write is answered, it may still leave under its old pair, and a second credit is then
  // given for z. Three cells offered to a fresh connection meanwhile must each be taken within
  // 48 + 16 n cycles.
  task automatic tighten_chain(input int first, input int n, input int delay);
    int z, y, early, longest;
    longint t0, pulse, deps, offered;
    credit_mode = CR_OFF;
    burn_credit(1000);
    z = first + n;
    y = first + n + 1;
    for (int k = 0; k < n; k++) set_desc(first + k, 1, 0, 100, 4000);
    set_desc(z, 1, 0, 1, 0);
    set_desc(y, 1, 0, 1, 0);
    for (int k = 0; k < n; k++) begin
      enq_new(first + k);
      enq_new(first + k);
    end
    wait_cycles(60);
    for (int k = 0; k < n; k++) plan_pulse(model.cycle + 2 + k);
    for (int k = 0; k < n; k++) while (model.count[first + k] == 2) @(negedge clk);
    if (model.credit != 0) fail("bench: credit left after the chain's first departures");
    wait_cycles(64);
    enq_new(z);
    wait_cycles(80);
    for (int k = 0; k < n; k++)
      if (model.e_hi[first + k] >= model.e_lo[z])
        fail($sformatf("bench: connection %0d is not ahead of connection %0d", first + k, z));

    for (int k = 1; k < n; k++) axi_put(16'(8 * (first + k) + 4), {16'd0, 16'd100});
    t0 = model.cycle;
    deps = dep_seen;
    pulse = -1;
    fork
      axi_put(16'(8 * first + 4), {16'd0, 16'd100});
      begin
        while (aw_hs_at <= t0) @(negedge clk);
        pulse = model.cycle + 1 + delay;
        plan_pulse(pulse);
        wait_before(pulse);
        if (model.vis[z] > pulse || model.e_hi[z] > model.now_slot() || model.nrewritten != n)
          fail($sformatf("bench: connection %0d not eligible at the credit pulse, or %0d rewritten connections",
                         z, model.nrewritten));
        longest = 0;
        for (int k = 0; k < 3; k++) begin
          offered = model.cycle;
          enq_new(y);
          longest = int'(max2(longest, enq_acc_at - offered));
        end
      end
    join
    early = -1;
    while (model.count[z] > 0) begin
      @(negedge clk);
      if (dep_seen > deps && model.credit == 0 && early < 0) begin
        early = model.last_conn;
        plan_pulse(model.cycle + 2);
      end
      if (model.cycle - pulse > 200) fail($sformatf("connection %0d not sent after the chain", z));
    end
    if (early >= 0)
      $display("registers: %0d connections tightened, credit %0d cycles after the last write was taken, connection %0d left first under its old pair",
               n, delay, early);
    else
      $display("registers: %0d connections tightened, credit %0d cycles after the last write was taken, connection %0d left %0d cycles after it (bound %0d)",
               n, delay, z, model.last_dep_of[z] - pulse - 1, LATENCY + SLOT * n);
    $display("registers: cells offered with the credit waited up to %0d cycles (bound %0d)", longest, ENQ_WAIT + SLOT * n);
    credit_mode = CR_PLENTY;
    wait_empty(4000);
  endtask

  // The example of the specification: I_p = 100, L_p = 1000 and TAT_p = 1100, so E = 100, with
  // the sustainable GCRA never limiting, and L_p = 0 written at slot 20. The first departure is
  // placed at slot t with I_p = 1100 - t, after which I_p is set to 100.
  task automatic example_setup(input int x);
    longint t, pulse;
    t = model.now_slot() + 10;
    pulse = model.init_cycle + SLOT * t + 2;
    set_desc(x, int'(1100 - t), 1000, 0, 0);
    enq_new(x);
    enq_new(x);
    if (model.vis[x] > pulse) fail($sformatf("bench: connection %0d not visible by the credit pulse", x));
    plan_pulse(pulse);
    while (model.count[x] == 2) @(negedge clk);
    if (model.tat_p[x][0] != 1100 || model.e_lo[x] != 100 || model.e_hi[x] != 100)
      fail($sformatf("bench: example set up with TAT_p %0d and E %0d..%0d", model.tat_p[x][0],
                     model.e_lo[x], model.e_hi[x]));
    axi_put(16'(8 * x), {16'd1000, 16'd100});
    if (model.now_slot() >= 20) fail("bench: slot 20 passed before the example's write");
    while (model.now_slot() < 20) @(negedge clk);
    axi_align();
    axi_put(16'(8 * x), {16'd0, 16'd100});
    $display("registers: L_p = 0 written to connection %0d at slot %0d with TAT_p %0d", x,
             model.slot_at(aw_hs_at), model.tat_p[x][0]);
  endtask

  // A tightening write to a connection deep in the heap. y sends four cells on its burst
  // tolerance and waits with E = t0 + 100, behind fillers at about t0 + 40 and t0 + 80 and ahead
  // of others up to t0 + 240. L_s = 0 then raises its E to TAT_s = t0 + 400, which it must keep
  // once the fillers have gone and it is the earliest.
  task automatic deep_tighten(input int y, input int first);
    int earlier;
    longint bound;
    set_desc(y, 1, 0, 100, 300);
    for (int k = 0; k < 6; k++) set_desc(first + k, 40 * (k + 1), 0, 1, 0);
    for (int k = 0; k < 5; k++) enq_new(y);
    for (int k = 0; k < 6; k++) begin
      enq_new(first + k);
      enq_new(first + k);
    end
    while (model.count[y] > 1) @(negedge clk);
    for (int k = 0; k < 6; k++)
      while (model.count[first + k] > 1) @(negedge clk);
    earlier = 0;
    for (int k = 0; k < 6; k++)
      if (model.count[first + k] > 0 && model.e_hi[first + k] < model.e_lo[y]) earlier++;
    if (earlier == 0) fail($sformatf("bench: connection %0d is the earliest entry before the write", y));
    axi_put(16'(8 * y + 4), {16'd0, 16'd100});
    bound = model.tat_s[y][0];
    $display("registers: L_s = 0 written to connection %0d at slot %0d with %0d earlier entries, E %0d raised to %0d",
             y, model.slot_at(aw_hs_at), earlier, model.e_lo[y], bound);
    wait_conn_empty(y, 20000);
    if (model.slot_at(model.last_dep_of[y]) < bound)
      fail($sformatf("connection %0d left at slot %0d, before its TAT_s %0d", y,
                     model.slot_at(model.last_dep_of[y]), bound));
  endtask

  // A loosening write: L_p grows from 0 to 50 while the connection waits with E = t + 60.
  // E is never lowered, so the cell still leaves at t + 60 or later.
  task automatic loosen(input int u);
    longint e;
    set_desc(u, 60, 0, 1, 0);
    enq_new(u);
    enq_new(u);
    while (model.count[u] == 2) @(negedge clk);
    e = model.e_lo[u];
    axi_put(16'(8 * u), {16'd50, 16'd60});
    wait_conn_empty(u, 4000);
    if (model.slot_at(model.last_dep_of[u]) < e)
      fail($sformatf("connection %0d left at slot %0d after a larger L_p, before its E %0d", u,
                     model.slot_at(model.last_dep_of[u]), e));
  endtask

  // A write to the connection that is next to depart, with the credit held back and given
  // delay cycles after the write is presented. L_p = 0 raises E from t to t + 30, and a
  // departure before the write's answer may still use the old pair.
  task automatic next_to_depart(input int v, input int delay);
    longint t;
    set_desc(v, 30, 60, 0, 0);
    burn_credit(1000);
    enq_new(v);
    enq_new(v);
    wait_cycles(60);
    plan_pulse(model.cycle + 2);
    while (model.count[v] == 2) @(negedge clk);
    t = model.slot_at(model.last_dep_of[v]);
    wait_cycles(24);
    axi_align();
    plan_pulse(model.cycle + delay);
    axi_put(16'(8 * v), {16'd0, 16'd30});
    wait_conn_empty(v, 2000);
    $display("registers: credit %0d cycles after the write, departure %0d cycles after its answer at slot t + %0d, %0s pair used",
             delay, model.last_dep_of[v] - b_hs_at, model.slot_at(model.last_dep_of[v]) - t,
             (model.slot_at(model.last_dep_of[v]) < t + 30) ? "old" : "new");
  endtask

  // ------------------------------------------------------------------
  // +test=random

  int rconns[128];

  task automatic rewrite_loop();
    int c, tries;
    bit [31:0] data;
    while (traffic_on) begin
      wait_cycles(urange(50, 400));
      axi_align();
      case (urange(0, 5))
        0: axi_put(16'h4000, rand32() | 32'h2, 4'(urange(0, 15)));
        1: axi_put(unmapped_addr(), rand32(), 4'(urange(0, 15)));
        2: axi_put(16'(16'h2000 + 4 * urange(0, 2047)), rand32(), 4'hf);
        3: axi_put(16'(16'h4004 + 4 * urange(0, 1)), rand32(), 4'hf);
        default: begin
          // a descriptor rewrite on an idle connection, kept idle until it is answered
          for (tries = 0; tries < 20; tries++) begin
            c = rconns[urange(0, 127)];
            if (model.count[c] == 0 && !(enq_valid && enq_conn == c[9:0]) &&
                model.last_dep_of[c] < model.cycle - 32) break;
          end
          if (tries < 20) begin
            quarantine[c] = 1;
            wait_cycles(2);
            axi_align();
            if (model.count[c] == 0) begin
              if (urange(0, 1) == 0)
                set_desc(c, urange(0, 40), urange(0, 60), urange(0, 80), urange(0, 400));
              else
                axi_put(16'(8 * c + 4 * urange(0, 1)), rand32() & 32'h003f_003f, 4'(urange(1, 15)));
            end
            wait_cycles(4);
            quarantine[c] = 0;
          end
        end
      endcase
    end
  endtask


  task automatic test_random(input int seed);
    int rates[8];
    int c;
    bit used[CONNS];
    watchdog_cycles = 120000;
    rng = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    void'(rand32());
    for (c = 0; c < CONNS; c++) used[c] = 0;
    for (int k = 0; k < 128; k++) begin
      do c = urange(0, 1023); while (used[c]);
      used[c] = 1;
      rconns[k] = c;
      quarantine[c] = 0;
      set_desc(c, (urange(0, 9) == 0) ? 0 : urange(1, 40), urange(0, 60), urange(0, 80), urange(0, 400));
    end
    rates = '{0, 20, 50, 70, 150, 1000, 30, 60};
    credit_mode = CR_RANDOM;
    axi_ready_random = 1;
    reader_lo = 0;
    reader_hi = 1023;
    reader_on = 1;
    traffic_on = 1;
    fork
      reader_loop();
      rewrite_loop();
      begin
        traffic_busy = 1;
        while (traffic_on) begin
          c = rconns[urange(0, 127)];
          if (!quarantine[c] && model.count[c] < traffic_depth && free_ptrs.size() > 64 && model.cells < 1200)
            enq_new(c);
          if (urange(0, 3) == 0) wait_cycles(urange(1, traffic_gap));
        end
        traffic_busy = 0;
      end
    join_none
    for (int phase = 0; phase < 16; phase++) begin
      credit_permille = rates[urange(0, 7)];
      traffic_depth = 1 << urange(0, 3);
      traffic_gap = 1 << urange(0, 6);
      wait_cycles(urange(800, 2400));
    end
    traffic_stop();
    reader_stop();
    axi_ready_random = 0;
    drain(60000);
  endtask

  // ------------------------------------------------------------------
  // +test=enqueue_load

  bit load_on = 0;
  int load_busy = 0;
  int load_conns[64];
  int load_idle[32];

  task automatic check_later(input bit [15:0] addr, input bit [31:0] data, input longint k_ar,
                             input longint k_r);
    string err;
    while (model.cycle < k_r + READ_AFTER) @(negedge clk);
    err = model.check_read(addr, data, k_ar, k_r);
    if (err != "") fail(err);
  endtask

  // Reads follow each other without waiting for their judgement, to keep the target busy
  task automatic load_reads();
    bit [15:0] addr;
    bit [31:0] data;
    longint k_ar, k_r;
    bit ok;
    int c;
    load_busy++;
    while (load_on) begin
      c = load_conns[urange(0, 63)];
      case (urange(0, 7))
        0: addr = 16'h4000;
        1: addr = 16'h4004;
        2: addr = 16'h4008;
        3: addr = unmapped_addr();
        4, 5: addr = 16'(16'h2000 + 8 * c);
        default: addr = 16'(8 * c + 4 * urange(0, 1));
      endcase
      axi_read(addr, data, k_ar, k_r, ok);
      if (ok)
        fork
          automatic bit [15:0] a = addr;
          automatic bit [31:0] d = data;
          automatic longint from = k_ar;
          automatic longint to = k_r;
          check_later(a, d, from, to);
        join_none
    end
    load_busy--;
  endtask

  task automatic load_writes();
    int c;
    load_busy++;
    while (load_on) begin
      c = load_idle[urange(0, 31)];
      case (urange(0, 5))
        0: axi_put(16'h4000, 32'h2);
        1: axi_put(unmapped_addr(), rand32());
        2: axi_put(16'(16'h2000 + 4 * urange(0, 2047)), rand32());
        default: axi_put(16'(8 * c + 4 * urange(0, 1)), rand32(), 4'(urange(0, 15)));
      endcase
    end
    load_busy--;
  endtask

  // Every offer follows the last without a gap; an empty connection is preferred, so that
  // most enqueues also insert into the heap.
  task automatic load_offer(input int cells);
    int c, pick, start;
    start = urange(0, 63);
    for (int n = 0; n < cells; n++) begin
      pick = -1;
      for (int k = 0; k < 64 && pick < 0; k++) begin
        c = load_conns[(start + k) % 64];
        if (model.count[c] == 0) pick = c;
      end
      for (int k = 0; k < 64 && pick < 0; k++) begin
        c = load_conns[(start + k) % 64];
        if (model.count[c] < 4) pick = c;
      end
      start = (start + 1) % 64;
      if (pick < 0) @(negedge clk);
      else enq_new(pick);
    end
  endtask

  // A long continuous offer, mostly to empty connections whose E beats the heap's minimum,
  // while one read and one write are always in flight
  task automatic test_enqueue_load();
    watchdog_cycles = 40000;
    for (int k = 0; k < 64; k++) begin
      load_conns[k] = 3 * k;
      set_desc(3 * k, urange(1, 4), urange(0, 2), urange(1, 8), urange(0, 16));
    end
    for (int k = 0; k < 32; k++) begin
      load_idle[k] = 3 * k + 1;
      set_desc(3 * k + 1, urange(0, 40), urange(0, 60), urange(0, 80), urange(0, 400));
    end
    credit_mode = CR_PLENTY;
    load_on = 1;
    fork
      load_reads();
      load_writes();
    join_none
    wait_cycles(40);
    load_offer(512);
    load_on = 0;
    while (load_busy > 0) @(negedge clk);
    axi_align();
    drain(12000);
  endtask

  // ------------------------------------------------------------------

  initial begin
    int seed;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_len=%d", trace_len)) trace_len = 400;
    start_up();
    case (test_name)
      "workload":     test_workload();
      "ramp":         test_ramp();
      "heap_spacing": test_heap_spacing();
      "onecell":      test_onecell();
      "swap_window":  test_swap_window();
      "reset_core":   test_reset_core();
      "reset_axi":    test_reset_axi();
      "framer_reset": test_framer_reset();
      "registers":    test_registers();
      "random":       test_random(seed);
      "enqueue_load": test_enqueue_load();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    pass();
  end

endmodule
