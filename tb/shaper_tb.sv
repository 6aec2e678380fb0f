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

  // Flop levels as the design description's define gives them. The five-level derivative adds u_hp5
  // to the memory test as SRAM 12.
`ifdef SHP_FLOP_LEVELS
  localparam int FLOP_LEVELS = `SHP_FLOP_LEVELS;
`else
  localparam int FLOP_LEVELS = 6;
`endif
  localparam int MB_SRAMS = (FLOP_LEVELS < 6) ? 13 : 12;
  localparam bit [12:0] MB_PRESENT = 13'((1 << MB_SRAMS) - 1);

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

  // AXI state that the core monitor reads at the end of a memory test
  longint last_axi_edge = 0;
  bit     last_axi_ready = 0;
  int     core_closed_edges = 0;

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

  // credit hold seen from the set's response until dep_credit_ready rises again
  bit     framer_in_reset = 0;
  bit     hold_on = 0;
  longint ready_high_at = -1;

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

  realtime edge_ns[4];
  realtime mb_s_ns;
  realtime mb_f_ns;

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
    edge_ns[model.cycle & 3] = $realtime;
    if (model.mb_event_start) mb_s_ns = edge_ns[model.mb_s & 3];
    if (model.mb_event_end) begin
      mb_f_ns = edge_ns[model.mb_f & 3];
      // the AXI edge between F and this one, if any, is the first after F
      if (last_axi_edge > model.mb_f) begin
        if (last_axi_ready) fail("AXI ready high at the first AXI edge after the memory test ended");
        core_closed_edges = 1;
      end
    end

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
    if (model.dep_event && framer_in_reset) fail("cell sent while the framer is in its own reset");
    if (hold_on && model.seen_reset) begin
      if (dep_valid) fail("dep_valid while credit_hold is set");
      if (dep_credit_ready) begin
        hold_on = 0;
        ready_high_at = model.cycle;
      end
    end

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
  bit     prev_bvalid = 0;
  bit     prev_bready = 0;
  bit     prev_rvalid = 0;
  bit     prev_rready = 0;
  logic [31:0] prev_rdata = 0;

  task automatic axi_monitor();
    bit take_effect;
    last_axi_edge = model.cycle;
    last_axi_ready = s_axi_awready || s_axi_wready || s_axi_arready;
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
    if (model.seen_reset && !model.running && !model.mb_hold && model.cycle > model.closed_after) core_closed_edges++;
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

  task automatic enq_send(input int c, input int p, input int timeout = ENQ_TIMEOUT);
    longint start;
    enq_conn = c[9:0];
    enq_ptr = p[10:0];
    enq_valid = 1;
    start = model.cycle;
    do begin
      @(negedge clk);
      if (model.cycle - start > timeout) fail("enqueue not accepted");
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
      0: return 16'h4020;
      1: return 16'h4ffc;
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
    test_tighten_queued();
    test_tighten_enqueue();
  endtask

  // ------------------------------------------------------------------
  // +test=tighten_queued: a tightening write taken while the insert of its connection waits in
  // the insert queue behind a departure

  // x departs once at t0 with I_p = 20 and L_p = 12, and its next cell gets E = t0 + 8. d waits
  // in S for credit. The credit that sends d comes one cycle after the enqueue of x is taken,
  // so the insert of x waits while the heap holds inserts back around the departure, and L_p = 0
  // is written offset cycles from the enqueue. Under the new pair x may not leave before t0 + 20.
  task automatic queued_tighten(input int x, input int d, input int offset);
    longint t0, at;
    int p;
    set_desc(x, 20, 12, 1, 0);
    burn_credit(d);
    enq_new(x);
    wait_cycles(60);
    plan_pulse(model.cycle + 2);
    wait_conn_empty(x, 400);
    t0 = model.slot_at(model.last_dep_of[x]);
    enq_new(d);
    wait_cycles(64);
    if (model.credit != 0 || model.nback != 1) fail("bench: queued tightening not set up");
    at = model.cycle + 8;
    p = take_ptr();
    plan_pulse(at + 1);
    fork
      begin
        wait_before(at);
        enq_send(x, p);
      end
      begin
        wait_before(at + offset);
        axi_align();
        axi_put(16'(8 * x), {16'd0, 16'd20});
      end
    join
    credit_mode = CR_PLENTY;
    wait_conn_empty(x, 40 * SLOT);
    credit_mode = CR_OFF;
    $display("tighten_queued: enqueue at %0d, departure of %0d at %0d, write taken at %0d and answered at %0d; connection %0d left at slot t0 + %0d",
             enq_acc_at - at, d, model.last_dep_of[d] - at, aw_hs_at - at, b_hs_at - at, x,
             model.slot_at(model.last_dep_of[x]) - t0);
  endtask

  task automatic test_tighten_queued();
    watchdog_cycles = model.cycle + 20000;
    credit_mode = CR_OFF;
    set_desc(959, 1, 0, 1, 0);
    for (int offset = -4; offset <= 8; offset++) queued_tighten(940 + offset + 4, 959, offset);
  endtask

  // ------------------------------------------------------------------
  // +test=tighten_enqueue: a tightening write whose register job is picked in the last cycle of
  // the enqueue that makes its connection backlogged, with the heap empty

  // x departs once at t0 with I_p = 20 and L_p = 12, and goes idle. L_p = 0 is presented on AXI
  // at cycle at, and the next cell of x, whose E is t0 + 8 under the old pair, is offered at
  // at + shift. Under the new pair x may not leave before t0 + 20.
  task automatic enqueue_tighten(input int x, input int shift);
    longint t0, at;
    int p;
    set_desc(x, 20, 12, 1, 0);
    enq_new(x);
    wait_conn_empty(x, 400);
    t0 = model.slot_at(model.last_dep_of[x]);
    wait_cycles(20);
    axi_align();
    at = model.cycle + 16;
    p = take_ptr();
    fork
      begin
        wait_before(at + shift);
        enq_send(x, p);
      end
      begin
        wait_before(at);
        axi_put(16'(8 * x), {16'd0, 16'd20});
      end
    join
    wait_conn_empty(x, 40 * SLOT);
    $display("tighten_enqueue: enqueue at %0d, write taken at %0d and answered at %0d; connection %0d left at slot t0 + %0d",
             enq_acc_at - at, aw_hs_at - at, b_hs_at - at, x, model.slot_at(model.last_dep_of[x]) - t0);
  endtask

  task automatic test_tighten_enqueue();
    watchdog_cycles = model.cycle + 20000;
    credit_mode = CR_PLENTY;
    for (int shift = -3; shift <= 6; shift++) enqueue_tighten(968 + shift, shift);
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
    watchdog_cycles = 200000;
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

    scrub_departures();
    full_heap_reset();
  endtask

  // A departure decided in the slot of its connection's scrub, with the scrub ending in the next slot.
  // After a core reset the sequencer scrubs connection c in slot c + 1, so each try sends the lone
  // cell of such a connection in that slot, 16 cycles after a lead connection's departure, while
  // cells for SCRUB_LOAD, backlogged with its E far ahead, keep the sequencer busy and push the scrub
  // late. The tries vary the lead's credit phase (12, 13), the load's start (phase 12 or 8 of the slot
  // before) and size (3 or 5 cells), and their own credit phase (9 to 13). Each departure at t must
  // leave TAT_p = t + I_p and TAT_s = t + I_s exactly: both lie ahead of now, where no scrub may move
  // them. With L_s = 0 and one cell a connection, I_s changes no departure time.
  //
  // The case relies on this timing alone to meet the scrub. The bench does not look inside the design,
  // which it also runs as a netlist, so it fails a try whose cell leaves outside its scrub slot.
  localparam int SCRUB_LOAD = 200;
  localparam int SCRUB_LEAD = 201;
  localparam int SCRUB_IP = 300;
  localparam int SCRUB_IS = 200;
  localparam int SCRUB_TRIES = 8;
  localparam int SCRUB_SPACING = 5;   // slots from one try to the next

  task automatic scrub_departures();
    longint rise, start, base, sent[SCRUB_TRIES];
    int c, slot, lead_phase, load_phase, load_cells;
    bit [31:0] low, high;
    bit [19:0] tat_s;
    credit_mode = CR_OFF;
    set_desc(SCRUB_LOAD, 2000, 0, 0, 0);
    set_desc(SCRUB_LEAD, 0, 0, 0, 0);
    for (int j = 0; j < SCRUB_TRIES; j++) set_desc(11 + SCRUB_SPACING * j, SCRUB_IP, 0, SCRUB_IS, 0);
    core_reset_pulse(RESET_DELAY, rise);
    wait_init();
    base = model.init_cycle;

    // load connection: one departure puts its E 2,000 slots ahead
    enq_new(SCRUB_LOAD);
    enq_new(SCRUB_LOAD);
    plan_pulse(model.cycle + 1);
    wait_cycles(2 * SLOT);
    if (model.count[SCRUB_LOAD] != 1) fail("bench: the load connection did not send its first cell");

    for (int j = 0; j < SCRUB_TRIES; j++) begin
      c = 11 + SCRUB_SPACING * j;
      slot = c + 1;
      lead_phase = 12 + j % 2;
      load_phase = (j % 4 < 2) ? 12 : 8;
      load_cells = (j < 4) ? 3 : 5;

      // lead and c queued without credit, the lead ahead
      wait_before(base + SLOT * (slot - 4) + 8);
      enq_new(SCRUB_LEAD);
      wait_before(base + SLOT * (slot - 3));
      enq_new(c);

      plan_pulse(base + SLOT * (slot - 1) + lead_phase);
      plan_pulse(base + SLOT * slot + 9 + j % 5);
      wait_before(base + SLOT * (slot - 1) + load_phase);
      repeat (load_cells) enq_new(SCRUB_LOAD);
      start = model.cycle;
      while (model.count[c] > 0) begin
        @(negedge clk);
        if (model.cycle - start > 4 * SLOT) fail($sformatf("connection %0d did not send its cell", c));
      end
      if (model.last_dep_of[SCRUB_LEAD] < base + SLOT * (slot - 1))
        fail("bench: the lead connection did not leave ahead of the try");
      sent[j] = model.slot_at(model.last_dep_of[c]);
      if (sent[j] != slot)
        fail($sformatf("bench: connection %0d left at slot %0d, not in its scrub slot %0d", c, sent[j], slot));
    end

    for (int j = 0; j < SCRUB_TRIES; j++) begin
      c = 11 + SCRUB_SPACING * j;
      read_state(c, low, high);
      tat_s = {high[7:0], low[31:20]};
      if (low[19:0] != 20'(sent[j] + SCRUB_IP))
        fail($sformatf("connection %0d sent at slot %0d with I_p %0d shows TAT_p %0d, not %0d", c, sent[j],
                       SCRUB_IP, low[19:0], sent[j] + SCRUB_IP));
      if (tat_s != 20'(sent[j] + SCRUB_IS))
        fail($sformatf("connection %0d sent at slot %0d with I_s %0d shows TAT_s %0d, not %0d", c, sent[j],
                       SCRUB_IS, tat_s, sent[j] + SCRUB_IS));
    end
    $display("reset_core: %0d departures in their scrub slots %0d to %0d beside a late scrub, TAT_p and TAT_s as the GCRA gives",
             SCRUB_TRIES, sent[0], sent[SCRUB_TRIES - 1]);
  endtask

  // A core reset with all 1,024 connections backlogged, so that S and every node of the heap
  // hold an entry, then all of them backlogged again and drained. A node that kept its free
  // count through the reset would lose or repeat an entry on the second fill.
  task automatic full_heap_reset();
    longint rise;
    credit_mode = CR_OFF;
    core_reset_pulse(RESET_DELAY, rise);
    wait_init();
    axi_align();
    for (int round = 0; round < 2; round++) begin
      fork
        if (round == 0)
          for (int c = 0; c < CONNS; c++) set_desc(c, 1, 0, 1, 0);
        for (int c = 0; c < CONNS; c++) begin
          while (!desc_ready(c)) @(negedge clk);
          enq_new(c);
        end
      join
      if (model.nback != CONNS)
        fail($sformatf("bench: %0d connections backlogged, not all %0d", model.nback, CONNS));
      $display("reset_core: %0d connections backlogged at slot %0d", model.nback, model.now_slot());
      if (round == 0) begin
        wait_cycles(2 * SLOT);
        core_reset_pulse(RESET_DELAY, rise);
        wait_init();
        axi_align();
      end
    end
    drain(20000);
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
  // synchronizer still holds the target in reset. A request is in flight only once its handshake
  // has taken place; one still offered when the pin falls is withdrawn and must leave no trace.
  task automatic axi_reset_pulse(input bit early = 0);
    axi_aresetn = 0;
    axi_epoch++;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    axi_reset_release(early);
  endtask

  task automatic axi_reset_release(input bit early);
    wait_cycles(2 * RESET_DELAY + 2);
    axi_aresetn = 1;
    // to the drive point before the first edge after the synchronizer lets go
    while (axi_high_edges < (early ? 1 : RESET_DELAY)) @(negedge clk);
    axi_align();
  endtask

  // A request offered in the one AXI cycle in which its readies are high, with axi_aresetn falling in
  // that cycle and the valids withdrawn before the next edge, so that no handshake takes place. At lag
  // 0 the pin and the valids fall at the first drive point after the readies rose, at lag 1 the valids
  // follow the pin a clk cycle later, and at lag 2 both fall at the second drive point. No axi_aclk
  // edge comes in the clk cycle that lag 1 adds, so at RTL the target sees the three lags alike.
  task automatic withdraw_offer(input int lag);
    if (lag == 2) @(negedge clk);
    axi_aresetn = 0;
    axi_epoch++;
    if (lag == 1) @(negedge clk);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    axi_reset_release(0);
  endtask

  task automatic withdrawn_write(input bit [15:0] addr, input bit [31:0] data, input int lag);
    longint t0;
    axi_align();
    t0 = model.cycle;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    do begin
      axi_step();
      if (model.cycle - t0 > AXI_TIMEOUT) fail($sformatf("AXI write to %04h never saw its readies", addr));
    end while (!s_axi_awready);
    withdraw_offer(lag);
    if (aw_hs_at > t0) fail("bench: a withdrawn write was taken");
  endtask

  task automatic withdrawn_read(input bit [15:0] addr, input int lag);
    longint t0;
    axi_align();
    t0 = model.cycle;
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    do begin
      axi_step();
      if (model.cycle - t0 > AXI_TIMEOUT) fail($sformatf("AXI read of %04h never saw arready", addr));
    end while (!s_axi_arready);
    withdraw_offer(lag);
    if (ar_hs_at > t0) fail("bench: a withdrawn read was taken");
  endtask

  // credit_hold, a descriptor word of connection w and the memory test's start bit, each written and
  // withdrawn as above at every lag, then reads of w's state high word and of now. None may take
  // effect: credit_hold stays 0 and a cell of w still leaves, the descriptor keeps its value, no memory
  // test starts and no read is answered. The core has no cells queued, so that a request passed to it
  // is carried out before the AXI reset takes effect.
  //
  // The target answers a state high-word read itself, at the edge after the handshake, so one that it
  // took all the same shows as an rvalid before the reset takes effect. A read of now passed to the
  // core leaves nothing at the ports. A low-word read first captures w's high word, which must read 0
  // after the resets.
  task automatic withdrawn_requests(input int w);
    bit [31:0] old_pair, low, high;
    credit_mode = CR_PLENTY;
    for (int lag = 0; lag < 3; lag++) begin
      withdrawn_write(16'h400c, 32'h1, lag);
      axi_expect(16'h400c, 32'h0);

      old_pair = model.desc_cur[0][w];
      withdrawn_write(16'(8 * w), ~old_pair, lag);
      axi_expect(16'(8 * w), old_pair);

      withdrawn_write(MB_CONTROL, 32'h1, lag);
      axi_expect(MB_STATUS, 32'h0);

      enq_new(w);
      wait_conn_empty(w, 8 * SLOT);

      read_state(w, low, high);
      if (high == 0) fail("bench: the state high word captured before the withdrawn reads is already 0");
      withdrawn_read(16'(16'h2004 + 8 * w), lag);
      withdrawn_read(16'h4004, lag);
      axi_expect(16'(16'h2004 + 8 * w), 32'h0);
    end
    $display("reset_axi: 9 writes and 6 reads withdrawn in their ready cycle, none took effect");
  endtask

  task automatic test_reset_axi();
    int w;
    longint t0, k_ar, k_r;
    bit [31:0] data;
    bit ok;
    string err;
    watchdog_cycles = model.cycle + 40000;
    w = 40;
    for (int c = 0; c < 32; c++) set_desc(c, urange(1, 16), urange(0, 4), urange(1, 30), urange(0, 40));
    set_desc(w, 5, 0, 5, 0);
    withdrawn_requests(w);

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
    // presented. A write that was taken may or may not take effect, but the half then reads old or
    // new, never a mixture; one that was not taken leaves the old value. The cells go on conforming.
    // Every byte that can differ without slowing the connection to a crawl does.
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
    test_credit_hold();
  endtask

  // ------------------------------------------------------------------
  // +test=credit_hold: a reset of the framer alone under credit_hold

  localparam bit [15:0] HOLD_ADDR = 16'h400c;

  task automatic hold_write(input bit [31:0] data, input bit [3:0] strb = 4'hf);
    axi_put(HOLD_ADDR, data, strb);
  endtask

  // Every connection is backlogged and refilled when a departure empties it, and the framer
  // drains at the trunk rate. Software sets credit_hold, waits for the response, resets the
  // framer, which drops the cells in its buffer, releases it and clears the hold. From the
  // set's response until dep_credit_ready rises the shaper must send nothing and count nothing.
  task automatic test_credit_hold();
    bit [31:0] data;
    longint set_done, clear_taken, clear_done, deps;
    int dropped;
    watchdog_cycles = model.cycle + 150000;
    credit_mode = CR_OFF;
    framer_on = 0;
    axi_expect(HOLD_ADDR, 32'h0);
    fork
      for (int c = 0; c < CONNS; c++) set_desc(c, urange(1, 40), urange(0, 20), urange(1, 80), urange(0, 200));
      for (int c = 0; c < CONNS; c++) begin
        while (!desc_ready(c)) @(negedge clk);
        enq_new(c);
      end
    join
    for (int c = 0; c < CONNS; c++) if (model.count[c] == 0) enq_new(c);

    // the framer starts empty and owes what the shaper does not hold
    framer_depth = 8;
    framer_held = 0;
    framer_owed = framer_depth - model.credit;
    framer_acc = 0.0;
    framer_peak = 0;
    framer_on = 1;
    credit_mode = CR_FRAMER;
    refill_on = 1;
    fork
      refill_loop();
    join_none
    while (model.nback != CONNS || framer_held < framer_depth - 2) @(negedge clk);
    $display("credit_hold: %0d connections backlogged, %0d cells in the framer",
             model.nback, framer_held);

    // set, with every other bit written too
    hold_write(32'hffff_ffff);
    set_done = b_hs_at;
    hold_on = 1;

    // the framer's own reset, with the cells in its buffer dropped
    framer_on = 0;
    framer_in_reset = 1;
    dropped = framer_held;
    framer_held = 0;
    framer_owed = 0;
    framer_acc = 0.0;
    wait_cycles(40);
    framer_in_reset = 0;
    framer_on = 1;

    // the register while the hold is in force, through an AXI reset
    axi_expect(HOLD_ADDR, 32'h1);
    axi_expect(16'h4008, 32'h0);
    hold_write(32'h0, 4'he);
    axi_expect(HOLD_ADDR, 32'h1);
    axi_reset_pulse();
    axi_expect(HOLD_ADDR, 32'h1);
    if (!hold_on) fail("dep_credit_ready rose before credit_hold was cleared");

    // clear; dep_credit_ready must rise after the write is taken and before its response
    hold_write(32'h0);
    clear_taken = aw_hs_at;
    clear_done = b_hs_at;
    if (hold_on || ready_high_at <= clear_taken || ready_high_at > clear_done + 1)
      fail($sformatf("dep_credit_ready rose at %0d for a clear taken at %0d and answered at %0d",
                     ready_high_at, clear_taken, clear_done));
    $display("credit_hold: held from the set's response at %0d to the clear taken at %0d, %0d cells dropped by the framer",
             set_done, clear_taken, dropped);
    axi_expect(HOLD_ADDR, 32'h0);
    hold_write(32'h1, 4'h0);
    axi_expect(HOLD_ADDR, 32'h0);

    // traffic resumes, and every cell left in the shaper is sent
    deps = dep_seen;
    wait_cycles(3000);
    $display("credit_hold: %0d departures in the 3000 cycles after the clear, framer peak %0d of %0d",
             dep_seen - deps, framer_peak, framer_depth);
    if (dep_seen - deps < 100) fail("traffic did not resume after credit_hold was cleared");
    refill_on = 0;
    while (refill_q.size() > 0) @(negedge clk);
    wait_empty(60000);

    // a core reset clears the hold
    hold_write(32'h1);
    hold_on = 1;
    wait_cycles(20);
    hold_on = 0;
    core_reset_pulse(RESET_DELAY, deps);
    wait_init();
    axi_align();
    axi_expect(HOLD_ADDR, 32'h0);
    for (int c = 0; c < 8; c++) enq_new(c);
    wait_empty(4000);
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
    far_bound(700);

    // select 12 read back before any memory test
    axi_put(MB_CONTROL, 32'hffff_fcfe, 4'b0010);
    axi_expect(MB_CONTROL, 32'h0000_0c00);
    axi_expect(MB_STATUS, 32'h0);
    axi_expect(MB_DETAIL, 32'h0);
    axi_expect(MB_READ, 32'h0);
    axi_put(MB_CONTROL, 32'h0, 4'b0010);
    axi_expect(MB_CONTROL, 32'h0);
  endtask

  // A tightening write whose bound lies past slot 32,768 while now is still below it, so bit 15
  // is the highest bit in which the two differ. After one departure at t, E is t + 1 with
  // L_s = 40000 and TAT_s = t + 40000. L_s = 0 then makes TAT_s the bound, and the second cell
  // must stay while credit is plenty. It is still queued when the run ends.
  task automatic far_bound(input int f);
    longint t, e;
    credit_mode = CR_OFF;
    burn_credit(1000);
    set_desc(f, 1, 0, 40000, 40000);
    enq_new(f);
    enq_new(f);
    wait_cycles(60);
    plan_pulse(model.cycle + 2);
    while (model.count[f] == 2) @(negedge clk);
    t = model.slot_at(model.last_dep_of[f]);
    e = model.e_lo[f];
    if (model.tat_s[f][0] != t + 40000 || e != t + 1 || t + 40000 >= 65536 || t >= 32768 - 200)
      fail($sformatf("bench: far bound set up with t %0d, E %0d and TAT_s %0d", t, e, model.tat_s[f][0]));
    axi_put(16'(8 * f + 4), {16'd0, 16'd40000});
    credit_mode = CR_PLENTY;
    wait_cycles(100 * SLOT);
    if (model.count[f] != 1) fail($sformatf("connection %0d left before its TAT_s %0d", f, t + 40000));
    $display("registers: L_s = 0 written to connection %0d at slot %0d, E %0d raised to %0d", f,
             model.slot_at(aw_hs_at), e, model.tat_s[f][0]);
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
    watchdog_cycles = model.cycle + 120000;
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
    test_tighten_rate();
  endtask

  // ------------------------------------------------------------------
  // +test=tighten_rate: the enqueue rate under one tightening descriptor write a slot

  localparam int RATE_FIRST = 520;
  localparam int RATE_CONNS = 62;
  localparam int RATE_PERIOD = 64;
  localparam int RATE_DEPTH = 24;
  localparam int RATE_IDLE = 1000;

  localparam int WRITES_NONE = 0;
  localparam int WRITES_TIGHTEN = 1;
  localparam int WRITES_IDLE = 2;

  int     rate_writes_mode = WRITES_NONE;
  bit     rate_writer_busy = 0;
  int     rate_writes = 0;
  int     rate_max_r = 0;
  longint rate_r_sum = 0;
  longint rate_r_cycles = 0;

  // Each connection is offered a cell in turn, skipping full lists, and the next offer follows
  // every acceptance at once
  task automatic rate_offer(input int cells, output longint first_at, output longint last_at);
    int c;
    c = 0;
    first_at = -1;
    last_at = -1;
    for (int k = 0; k < cells; k++) begin
      for (int tries = 0; tries < RATE_CONNS && model.count[RATE_FIRST + c] >= RATE_DEPTH; tries++)
        c = (c + 1) % RATE_CONNS;
      enq_new(RATE_FIRST + c);
      if (first_at < 0) first_at = enq_acc_at;
      last_at = enq_acc_at;
      c = (c + 1) % RATE_CONNS;
    end
  endtask

  // Writes follow each other as fast as the target answers them, which is one a slot under this
  // load. A tightening write lowers L_p by one on the backlogged connection with the earliest E
  // that still lies ahead of now, so E must rise past both its old value and now, and the
  // connection is put back into the heap when the look-ahead checks it. The control writes go
  // to a connection that is never backlogged.
  task automatic rate_writer();
    int pick, c;
    longint best;
    rate_writer_busy = 1;
    while (rate_writes_mode != WRITES_NONE) begin
      axi_align();
      pick = -1;
      best = FAR;
      for (int k = 0; k < RATE_CONNS; k++) begin
        c = RATE_FIRST + k;
        if (model.count[c] > 0 && model.e_hi[c] > model.now_slot() && model.e_hi[c] < best &&
            model.desc_cur[0][c][31:16] > 0 && !model.desc_busy[0][c]) begin
          pick = c;
          best = model.e_hi[c];
        end
      end
      if (rate_writes_mode == WRITES_IDLE) begin
        axi_put(16'(8 * RATE_IDLE), {16'd0, 16'(rate_writes)});
        rate_writes++;
      end else if (pick >= 0) begin
        axi_put(16'(8 * pick), {16'(model.desc_cur[0][pick][31:16] - 1), 16'(RATE_PERIOD)});
        rate_writes++;
      end else begin
        @(negedge clk);
      end
    end
    rate_writer_busy = 0;
  endtask

  task automatic r_sampler();
    while (rate_writes_mode != WRITES_NONE) begin
      @(negedge clk);
      rate_r_sum += model.nrewritten;
      rate_r_cycles++;
      if (model.nrewritten > rate_max_r) rate_max_r = model.nrewritten;
    end
  endtask

  // One continuous offer under the given writes, ended by a pause so that the model judges it
  // on its own
  task automatic rate_phase(input string name, input int mode, input int cells);
    longint first_at, last_at, slot0, deps;
    int writes;
    rate_writes = 0;
    rate_max_r = 0;
    rate_r_sum = 0;
    rate_r_cycles = 0;
    for (int k = 0; model.nrewritten > 0; k++) begin
      if (k > 100 * SLOT) fail("bench: rewritten connections never departed");
      @(negedge clk);
    end
    rate_writes_mode = mode;
    if (mode != WRITES_NONE)
      fork
        rate_writer();
        r_sampler();
      join_none
    rate_offer(16, first_at, last_at);
    writes = rate_writes;
    slot0 = model.now_slot();
    deps = dep_seen;
    rate_offer(cells, first_at, last_at);
    $display("tighten_rate: %0s, %0d writes and %0d departures in %0d slots, %0d cells taken at %0.2f cycles each",
             name, rate_writes - writes, dep_seen - deps, model.now_slot() - slot0, cells,
             real'(last_at - first_at) / real'(cells - 1));
    $display("tighten_rate: %0s, r up to %0d and %0.2f on average, longest enqueue wait so far %0d cycles, %0d cells queued",
             name, rate_max_r, (rate_r_cycles > 0) ? real'(rate_r_sum) / real'(rate_r_cycles) : 0.0,
             model.max_enq_wait, model.cells);
    rate_writes_mode = WRITES_NONE;
    while (rate_writer_busy) @(negedge clk);
    wait_cycles(2);
    axi_align();
  endtask

  // 62 connections with I_p = 64 and L_p = 48 are filled with 16 cells each before credit is
  // given, so that every list stays backlogged, and credit is then plenty. Each phase offers cells without a gap: no register traffic, then one
  // tightening write a slot, where every wait must stay within 48 + 16 r cycles, then one write
  // a slot to an idle connection, where the mean interval must stay within 16 cycles.
  task automatic test_tighten_rate();
    longint first_at, last_at;
    watchdog_cycles = model.cycle + 60000;
    credit_mode = CR_OFF;
    for (int k = 0; k < RATE_CONNS; k++) set_desc(RATE_FIRST + k, RATE_PERIOD, 48, 1, 0);
    set_desc(RATE_IDLE, 1, 0, 1, 0);
    rate_offer(16 * RATE_CONNS, first_at, last_at);
    credit_mode = CR_PLENTY;
    wait_cycles(2);
    rate_phase("no writes", WRITES_NONE, 128);
    rate_phase("tightening writes", WRITES_TIGHTEN, 512);
    rate_phase("idle writes", WRITES_IDLE, 256);
    core_reset_pulse(RESET_DELAY, first_at);
    wait_init();
    axi_align();
  endtask

  // ------------------------------------------------------------------
  // +test=mbist: the memory test on fault-free SRAMs, in traffic and under both resets

  localparam int MB_START_MAX  = 4;        // S after the edge at which bvalid rose
  localparam int MB_CYCLES_MIN = 14336;
  localparam int MB_CYCLES_MAX = 14348;

  localparam int MB_WRITE  = 0;
  localparam int MB_EXPECT = 1;            // compared with a value and judged by the model
  localparam int MB_CHECK  = 2;            // judged by the model alone
  localparam int MB_BUSY   = 3;            // status while a test runs, data giving the fail bits allowed

  longint mb_span = -1;

  // Register accesses are queued, and one process makes them in order. Each AXI task is then
  // compiled once for these tests, where every call site would otherwise get a copy.
  typedef struct {
    int        kind;
    bit [15:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
  } mb_access;

  mb_access  mb_list[$];
  bit        mb_serving = 0;
  bit [31:0] mb_last;                      // the last value read

  function automatic void mb_write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hf);
    mb_list.push_back('{MB_WRITE, addr, data, strb});
  endfunction

  function automatic void mb_expect(input bit [15:0] addr, input bit [31:0] value);
    mb_list.push_back('{MB_EXPECT, addr, value, 4'h0});
  endfunction

  function automatic void mb_check(input bit [15:0] addr);
    mb_list.push_back('{MB_CHECK, addr, 32'h0, 4'h0});
  endfunction

  function automatic void mb_busy(input bit [12:0] allowed);
    mb_list.push_back('{MB_BUSY, MB_STATUS, 32'(allowed), 4'h0});
  endfunction

  // A status read answered well inside the test shows busy, with done and pass cleared by the
  // start, and no fail bit beyond those allowed. Bit 28 (u_hp5) reads 0 at six levels.
  task automatic mb_server();
    mb_access access;
    bit [31:0] data;
    longint k_ar, k_r;
    bit ok;
    forever begin
      while (mb_list.size() == 0) @(negedge clk);
      mb_serving = 1;
      access = mb_list.pop_front();
      if (access.kind == MB_WRITE) begin
        axi_put(access.addr, access.data, access.strb);
      end else if (access.kind == MB_BUSY) begin
        axi_align();
        axi_read(MB_STATUS, data, k_ar, k_r, ok);
        if (!ok) fail("bench: status read dropped");
        if (k_r <= model.mb_s + MB_SLACK || k_r > model.mb_s + MB_CYCLES_MIN)
          fail("bench: status read answered outside the memory test");
        if (!data[0]) fail($sformatf("status reads %08h during the memory test, busy low", data));
        if (data[31:29] != 0 || data[15:1] != 0 || (data[28:16] & ~MB_PRESENT) != 0)
          fail($sformatf("status reads %08h during the memory test", data));
        if ((data[28:16] & ~access.data[12:0]) != 0)
          fail($sformatf("status reads %08h during the memory test, a fail bit of a fault-free SRAM set", data));
      end else begin
        axi_check(access.addr, data);
        if (access.kind == MB_EXPECT && data !== access.data)
          fail($sformatf("word %04h reads %08h, expected %08h", access.addr, data, access.data));
      end
      mb_last = data;
      mb_serving = 0;
    end
  endtask

  task automatic mb_run();
    while (mb_list.size() > 0 || mb_serving) @(negedge clk);
  endtask

  function automatic void mb_select(input int n);
    mb_write(MB_CONTROL, 32'(n) << 8, 4'b0010);
  endfunction

  // all four words read 0, as after a core reset
  function automatic void mb_cleared();
    for (int k = 0; k < 4; k++) mb_expect(16'(MB_CONTROL + 4 * k), 32'h0);
  endfunction

  // status after a test: done, and pass when no SRAM failed
  function automatic bit [31:0] mb_status_after(input bit [12:0] failed);
    return {3'b0, failed, 13'b0, failed == 0, 1'b1, 1'b0};
  endfunction

  // the details of every SRAM after a fault-free test
  function automatic void mb_clean();
    mb_expect(MB_STATUS, mb_status_after(0));
    for (int n = 0; n < MB_SRAMS; n++) begin
      mb_select(n);
      mb_expect(MB_DETAIL, 32'h0);
      mb_expect(MB_READ, 32'h0);
    end
  endfunction

  // Starts a test and waits for the hold, which the ports show from S + 2 on. bvalid rose at the
  // AXI edge before the one at which the response was taken.
  task automatic mb_start();
    longint answered;
    mb_write(MB_CONTROL, 32'h1, 4'h1);
    mb_run();
    answered = b_hs_at;
    while (!model.mb_hold) begin
      @(negedge clk);
      if (model.cycle > answered + MB_START_MAX + 8)
        fail("memory test not started after the start write's response");
    end
    if (model.mb_s > answered - 2 + MB_START_MAX)
      fail($sformatf("memory test started %0d cycles after bvalid rose", model.mb_s - (answered - 2)));
  endtask

  task automatic mb_wait_end();
    while (model.mb_hold) begin
      @(negedge clk);
      if (model.cycle > model.mb_s + MB_CYCLES_MAX + 16)
        fail($sformatf("memory test still running %0d cycles after S", model.cycle - model.mb_s));
    end
    if (model.mb_f - model.mb_s < MB_CYCLES_MIN || model.mb_f - model.mb_s > MB_CYCLES_MAX)
      fail($sformatf("memory test took %0d cycles from S to F", model.mb_f - model.mb_s));
  endtask

  // status reads every gap cycles while the test runs
  task automatic mb_busy_reads(input int reads, input int gap, input bit [12:0] allowed);
    for (int k = 0; k < reads; k++) begin
      if (k > 0) wait_cycles(gap);
      mb_busy(allowed);
      mb_run();
    end
  endtask

  // Descriptor words, and state words of the same connections, after a test. The high state word
  // shows no time past slot 4,095 yet, so it reads 0; the low word may show the scrubber's moves,
  // which the model allows.
  function automatic void mb_zero_words(input int stride);
    for (int c = 0; c < CONNS; c++)
      if (c < 32 || c % stride == 0 || c == CONNS - 1) begin
        mb_expect(16'(8 * c), 32'h0);
        mb_expect(16'(8 * c + 4), 32'h0);
        mb_check(16'(16'h2000 + 8 * c));
        mb_expect(16'(16'h2004 + 8 * c), 32'h0);
      end
  endfunction

  // The reads, writes and starts that a running test ignores or answers. captured is the high
  // state word that the last low-word read before the test captured.
  task automatic mb_during_test(input bit [31:0] captured);
    mb_expect(16'h2004, captured);
    for (int c = 0; c < 32; c += 5) begin
      mb_expect(16'(8 * c), 32'h0);
      mb_expect(16'(8 * c + 4), 32'h0);
      mb_expect(16'(16'h2000 + 8 * c), 32'h0);
      mb_expect(16'(16'h2004 + 8 * c), 32'h0);
    end
    for (int k = 0; k < 4; k++) mb_expect(16'(16'h4000 + 4 * k), 32'h0);
    mb_expect(unmapped_addr(), 32'h0);

    // descriptor, credit_hold and status writes are ignored
    mb_write(16'(8 * 7), 32'h1234_5678);
    mb_expect(16'(8 * 7), 32'h0);
    mb_write(16'h400c, 32'h1);
    mb_expect(16'h400c, 32'h0);
    mb_write(16'h4000, 32'h2);

    // a second start, and a write with no strobe, change nothing
    mb_write(MB_CONTROL, 32'h1);
    mb_write(MB_CONTROL, 32'hffff_ffff, 4'h0);
    mb_expect(MB_CONTROL, 32'h0);

    // select while the test runs, also past the last SRAM
    mb_write(MB_CONTROL, 32'h0000_0b01, 4'b0010);
    mb_expect(MB_CONTROL, 32'h0000_0b00);
    mb_expect(MB_DETAIL, 32'h0);
    mb_expect(MB_READ, 32'h0);
    mb_select(15);
    mb_expect(MB_CONTROL, 32'h0000_0f00);
    mb_expect(MB_DETAIL, 32'h0);
    mb_select(0);
    mb_run();
    mb_busy_reads(10, 1100, 0);
  endtask

  task automatic mb_traffic(input int cycles);
    for (int c = 0; c < 32; c++) set_desc(c, urange(1, 20), urange(0, 5), urange(1, 40), urange(0, 50));
    credit_mode = CR_RANDOM;
    credit_permille = 50;
    traffic_lo = 0;
    traffic_hi = 31;
    traffic_depth = 4;
    traffic_on = 1;
    reader_lo = 0;
    reader_hi = 31;
    reader_on = 1;
    fork
      traffic_loop(4);
      reader_loop();
    join_none
    wait_cycles(cycles);
    traffic_stop();
    reader_stop();
  endtask

  // A request presented so that the first AXI edge after cycle at takes it, with a write
  task automatic mb_after(input longint at, input bit [15:0] read_addr, input bit [15:0] write_addr,
                          input bit [31:0] write_data, output bit [31:0] data, output longint k_ar,
                          output longint k_r);
    longint edge_at;
    bit ok;
    edge_at = at + 1;
    if (((edge_at - last_axi_edge) % 2) != 0) edge_at++;
    wait_before(edge_at - 1);
    fork
      axi_read(read_addr, data, k_ar, k_r, ok);
      axi_put(write_addr, write_data);
    join
    if (!ok) fail("bench: read dropped");
  endtask

  task automatic test_mbist();
    bit [31:0] data, captured;
    longint k_ar, k_r, rise, predicted, t0, deps;
    bit ok;
    int c;
    watchdog_cycles = 150000;

    // Before any test the words read 0, and neither a write with no strobe nor one without
    // wstrb[0] starts a test. The latter writes select.
    mb_cleared();
    mb_write(MB_CONTROL, 32'hffff_ffff, 4'h0);
    mb_cleared();
    mb_write(MB_CONTROL, 32'h0000_0a01, 4'b1110);
    mb_expect(MB_CONTROL, 32'h0000_0a00);
    mb_expect(MB_STATUS, 32'h0);
    mb_expect(MB_DETAIL, 32'h0);
    mb_select(0);
    mb_run();

    // credit_overflow set, for the test to clear
    for (int k = 0; k < 17; k++) plan_pulse(model.cycle + 2 + k);
    wait_cycles(24);
    mb_expect(16'h4000, 32'h3);
    mb_run();

    // a test started in traffic, with cells queued and credit still coming
    mb_traffic(1500);
    credit_permille = 20;
    if (model.cells < 16) fail("bench: too few cells queued before the memory test");
    for (c = 0; c < 32 && model.count[c] == 0; c++);
    mb_check(16'(16'h2000 + 8 * c));
    mb_check(16'(16'h2004 + 8 * c));
    mb_run();
    captured = mb_last;
    if (!captured[30]) fail("bench: state read before the memory test shows no backlogged connection");
    $display("mbist: test started with %0d cells queued", model.cells);
    mb_start();
    // an offer held through the test is taken after initialization
    fork
      enq_send(1001, take_ptr(), 2 * MB_CYCLES_MAX);
    join_none
    mb_during_test(captured);
    credit_mode = CR_OFF;
    mb_wait_end();
    mb_span = model.mb_f - model.mb_s;
    $display("FIGURE mbist_cycles %0d", mb_span);
    $display("FIGURE mbist_start_ns %0.3f", mb_s_ns);
    $display("FIGURE mbist_end_ns %0.3f", mb_f_ns);
    wait_init();
    axi_align();
    $display("mbist: S at %0d, F at %0d, initialization ended %0d cycles after F", model.mb_s, model.mb_f,
             model.init_cycle - model.mb_f);
    while (enq_valid) @(negedge clk);
    mb_clean();
    mb_zero_words(8);
    mb_expect(16'h4000, 32'h1);
    mb_run();

    // traffic again once the descriptors are rewritten
    mb_traffic(3000);
    drain(8000);

    // An AXI reset in mid-test drops a read in flight, and the first request after it is answered.
    // A read and a write presented in the first cycle after F are answered after initialization.
    credit_mode = CR_RANDOM;
    mb_start();
    predicted = model.mb_s + mb_span;
    wait_cycles(1000);
    axi_align();
    t0 = model.cycle;
    fork
      axi_read(16'h0018, data, k_ar, k_r, ok);
      begin
        while (ar_hs_at <= t0) @(negedge clk);
        axi_reset_pulse();
      end
    join
    mb_busy_reads(1, 0, 0);
    mb_after(predicted, MB_STATUS, 16'(8 * 9), 32'h0004_0003, data, k_ar, k_r);
    if (model.mb_f != predicted)
      fail($sformatf("bench: F came %0d cycles after S, not %0d as in the first test", model.mb_f - model.mb_s, mb_span));
    $display("mbist: after an AXI reset in the test, F at %0d, a read taken at %0d and answered at %0d, initialization ended at %0d",
             model.mb_f, k_ar, k_r, model.init_cycle);
    if (k_r < model.init_cycle) fail("read presented after F answered before initialization ended");
    if (data != mb_status_after(0)) fail($sformatf("status reads %08h after the test, expected %08h", data, mb_status_after(0)));
    mb_expect(16'(8 * 9), 32'h0004_0003);
    mb_clean();
    mb_run();

    // A core reset in mid-test ends it and clears the four words. A read and a write presented in
    // the first cycle after the reset ends are answered after initialization.
    mb_traffic(1000);
    mb_select(5);
    mb_run();
    mb_start();
    wait_cycles(3000);
    mb_busy_reads(1, 0, 0);
    core_reset_pulse(RESET_DELAY, rise);
    mb_after(rise + RESET_DELAY - 1, MB_STATUS, 16'(8 * 11), 32'h0006_0005, data, k_ar, k_r);
    $display("mbist: core reset in the test ended at %0d, a read taken at %0d and answered at %0d, initialization ended at %0d",
             model.rst_end, k_ar, k_r, model.init_cycle);
    if (model.rst_end != rise + RESET_DELAY - 1) fail("bench: core reset ended at an unexpected edge");
    if (data != 0) fail($sformatf("status reads %08h after a core reset in the test", data));
    mb_cleared();
    mb_expect(16'(8 * 11), 32'h0006_0005);
    mb_run();
    deps = dep_seen;
    mb_traffic(3000);
    drain(8000);
    if (dep_seen - deps < 50) fail("bench: too little traffic after the core reset");
  endtask

  // ------------------------------------------------------------------
  // +test=mbist_faults: each SRAM with each planted fault once, and fault-free once

  // The memory test's first failing read in SRAM n under its planted fault, found by running the
  // march of the interface over the words that the fault touches. The words start all zero or all
  // one as the two bits of start give, physical word of lower address first.

  function automatic int mb_words(int n);
    if (n < 8) return 512;
    if (n < 10 || n == 12) return 64;
    return 256;
  endfunction

  function automatic int mb_bits(int n);
    return (n >= 4 && n < 8) ? 16 : 64;
  endfunction

  // Bit i of word a is (i + a) mod 2 in the checkerboard; every bit is 1 in the solid background
  function automatic bit [63:0] mb_background(int a, int bg, int bits);
    bit [63:0] d;
    d = (bg == 1) ? '1 : (a % 2 == 1) ? 64'h5555_5555_5555_5555 : 64'haaaa_aaaa_aaaa_aaaa;
    return (bits == 64) ? d : d & ((64'd1 << bits) - 1);
  endfunction

  // Loops here have run-time bounds, so that the simulator does not unroll them
  function automatic void march_first_fail(input int n, input bit [1:0] start, output bit found,
                                           output int address_out, output int bit_out,
                                           output int element_out, output int background_out,
                                           output bit expected_out);
    int        bits, a, s, v, nlog, nops, bg, el, step;
    int        logical [2];
    int        physical [2];
    bit [63:0] word [2];
    bit [63:0] width_mask, even, odd, d, got, want, old, next;
    bit        op_write [2];
    bit [63:0] op_data [2];
    bit [63:0] op_mask [2];
    shp_sram_fault::fault_kind k;

    found = 0;
    address_out = 0;
    bit_out = 0;
    element_out = 0;
    background_out = 0;
    expected_out = 0;
    k = shp_sram_fault::kind[n];
    if (k == shp_sram_fault::FAULT_NONE) return;
    bits = mb_bits(n);
    width_mask = (bits == 64) ? '1 : (64'd1 << bits) - 1;
    even = 64'h5555_5555_5555_5555 & width_mask;
    odd = ~even & width_mask;

    // logical addresses in increasing order and the physical words behind them
    logical[0] = shp_sram_fault::address[n];
    logical[1] = (k == shp_sram_fault::FAULT_ALIAS || k == shp_sram_fault::FAULT_COUPLING) ? shp_sram_fault::other_address[n] : shp_sram_fault::address[n];
    nlog = (logical[1] == logical[0]) ? 1 : 2;
    if (nlog == 2 && logical[1] < logical[0]) begin
      a = logical[0];
      logical[0] = logical[1];
      logical[1] = a;
    end
    physical[0] = (k == shp_sram_fault::FAULT_ALIAS) ? shp_sram_fault::other_address[n] : logical[0];
    physical[1] = (k == shp_sram_fault::FAULT_ALIAS) ? shp_sram_fault::other_address[n] : logical[1];
    word[0] = start[0] ? width_mask : 0;
    word[1] = start[1] ? width_mask : 0;

    for (int t = 0; t < 16 * nlog; t++) begin
      bg = t / (8 * nlog);
      el = (t / nlog) % 8;
      step = t % nlog;
      a = (el == 3 || el == 4) ? logical[nlog - 1 - step] : logical[step];
      s = (physical[0] == ((k == shp_sram_fault::FAULT_ALIAS && a == shp_sram_fault::address[n]) ? shp_sram_fault::other_address[n] : a)) ? 0 : 1;
      d = mb_background(a, bg, bits);
      case (el)
        0: begin
          nops = 1;
          op_write[0] = 1; op_data[0] = d; op_mask[0] = width_mask;
        end
        1, 3: begin
          nops = 2;
          op_write[0] = 0; op_data[0] = d;
          op_write[1] = 1; op_data[1] = ~d; op_mask[1] = width_mask;
        end
        2, 4: begin
          nops = 2;
          op_write[0] = 0; op_data[0] = ~d;
          op_write[1] = 1; op_data[1] = d; op_mask[1] = width_mask;
        end
        5: begin
          nops = 1;
          op_write[0] = 0; op_data[0] = d;
        end
        6: begin
          nops = 2;
          op_write[0] = 1; op_data[0] = ~d; op_mask[0] = even;
          op_write[1] = 0; op_data[1] = d ^ even;
        end
        default: begin
          nops = 2;
          op_write[0] = 1; op_data[0] = ~d; op_mask[0] = odd;
          op_write[1] = 0; op_data[1] = ~d;
        end
      endcase
      for (int o = 0; o < nops; o++) begin
        if (op_write[o]) begin
          old = word[s];
          next = (old & ~op_mask[o]) | (op_data[o] & op_mask[o]);
          if (k == shp_sram_fault::FAULT_TRANSITION && old[shp_sram_fault::bit_index[n]] == !shp_sram_fault::rising[n])
            next[shp_sram_fault::bit_index[n]] = old[shp_sram_fault::bit_index[n]];
          if (k == shp_sram_fault::FAULT_COUPLING && physical[s] == shp_sram_fault::address[n] && !old[shp_sram_fault::bit_index[n]] && next[shp_sram_fault::bit_index[n]]) begin
            v = (physical[0] == shp_sram_fault::other_address[n]) ? 0 : 1;
            word[v][shp_sram_fault::other_bit[n]] = !word[v][shp_sram_fault::other_bit[n]];
          end
          if (k == shp_sram_fault::FAULT_STUCK_0 || k == shp_sram_fault::FAULT_STUCK_1) next[shp_sram_fault::bit_index[n]] = (k == shp_sram_fault::FAULT_STUCK_1);
          word[s] = next;
        end else begin
          got = word[s];
          if (k == shp_sram_fault::FAULT_STUCK_0 || k == shp_sram_fault::FAULT_STUCK_1) got[shp_sram_fault::bit_index[n]] = (k == shp_sram_fault::FAULT_STUCK_1);
          want = op_data[o] & width_mask;
          if (!found && got != want) begin
            found = 1;
            address_out = a;
            bit_out = 0;
            while (got[bit_out] == want[bit_out]) bit_out++;
            element_out = el;
            background_out = bg;
            expected_out = want[bit_out];
          end
        end
      end
    end
  endfunction


  localparam int MB_ROUNDS = 6;
  localparam int MB_STARTS = 4;

  // Fault kind k (0 stuck-at-0, 1 stuck-at-1, 2 alias, 3 transition, 4 coupling, 5 none) in SRAM
  // n, at the ends of its address range and of its word. The march gives the first failing read
  // the same address and bit from any start: a transition cell holds the value that element 0
  // writes, and a coupling aggressor above its victim holds 0.
  function automatic void mb_plant(input int n, input int k);
    int w, b;
    bit odd;
    w = mb_words(n);
    b = mb_bits(n);
    odd = n % 2;
    case (k)
      0: if (odd) shp_sram_fault::plant_stuck(n, 2, 1, 0);
         else shp_sram_fault::plant_stuck(n, w - 1, b - 1, 0);
      1: if (odd) shp_sram_fault::plant_stuck(n, w - 2, b - 1, 1);
         else shp_sram_fault::plant_stuck(n, 1, 0, 1);
      2: shp_sram_fault::plant_alias(n, w - 1, odd ? 3 : w - 2);
      3: if (odd) shp_sram_fault::plant_transition(n, 3, 0, 0);
         else shp_sram_fault::plant_transition(n, w - 1, b - 1, 1);
      4: if (odd) shp_sram_fault::plant_coupling(n, w - 1, b - 1, 1, 0);
         else shp_sram_fault::plant_coupling(n, w / 4, 0, w - 1, b - 1);
      default: shp_sram_fault::kind[n] = shp_sram_fault::FAULT_NONE;
    endcase
  endfunction

  string mb_kind_names[6] = '{"stuck-at-0", "stuck-at-1", "alias", "transition", "coupling", "none"};
  int    mb_starts = MB_STARTS;

  task automatic mb_faults_round(input int round);
    bit [12:0] planted;
    bit [31:0] where [13];
    bit [31:0] reads [13][MB_STARTS];
    bit [31:0] got, how;
    bit found, expected, matched;
    int n, start, address, bit_at, element, background, other;
    string text;

    // Plant, and find what the march must report from each start of the two words. The loop's
    // bound is a variable, so that the simulator does not unroll the march.
    shp_sram_fault::clear_faults();
    planted = 0;
    for (n = 0; n < MB_SRAMS; n++) begin
      mb_plant(n, (n + round) % 6);
      planted[n] = shp_sram_fault::kind[n] != shp_sram_fault::FAULT_NONE;
    end
    for (int t = 0; t < MB_SRAMS * mb_starts; t++) begin
      n = t / mb_starts;
      start = t % mb_starts;
      march_first_fail(n, 2'(start), found, address, bit_at, element, background, expected);
      if (found != planted[n]) fail($sformatf("bench: the march misses the fault planted in SRAM %0d", n));
      got = found ? {1'b1, 9'b0, 6'(bit_at), 7'b0, 9'(address)} : 32'h0;
      if (start > 0 && got != where[n])
        fail($sformatf("bench: the fault planted in SRAM %0d fails at %08h or at %08h by the start", n, where[n], got));
      where[n] = got;
      reads[n][start] = found ? {23'b0, expected, 3'b0, 1'(background), 1'b0, 3'(element)} : 32'h0;
    end

    mb_start();
    mb_busy_reads(2, 7000, planted);
    mb_wait_end();
    wait_init();
    axi_align();
    mb_expect(MB_STATUS, mb_status_after(planted));
    mb_run();

    // each SRAM's details, and none past the last
    for (n = 0; n < MB_SRAMS; n++) begin
      mb_select(n);
      mb_expect(MB_CONTROL, 32'(n) << 8);
      mb_check(MB_DETAIL);
      mb_run();
      got = mb_last;
      mb_check(MB_READ);
      mb_run();
      how = mb_last;
      other = -1;
      if (shp_sram_fault::kind[n] == shp_sram_fault::FAULT_ALIAS)
        other = (got[8:0] == shp_sram_fault::address[n]) ? shp_sram_fault::other_address[n] : shp_sram_fault::address[n];
      if (got != where[n] && !(other >= 0 && got == {where[n][31:9], 9'(other)}))
        fail($sformatf("SRAM %0d with a %s fault: detail reads %08h, expected %08h", n,
                       mb_kind_names[(n + round) % 6], got, where[n]));
      matched = 0;
      for (start = 0; start < mb_starts; start++) if (how == reads[n][start]) matched = 1;
      if (got == where[n] && !matched)
        fail($sformatf("SRAM %0d with a %s fault at %08h: first failing read reads %08h, expected %08h", n,
                       mb_kind_names[(n + round) % 6], got, how, reads[n][0]));
      if (planted[n])
        text = $sformatf("%s %0d:%s@%0d.%0d", text, n, mb_kind_names[(n + round) % 6], got[8:0], got[21:16]);
    end
    for (n = MB_SRAMS; n < 16; n++) begin
      mb_select(n);
      mb_expect(MB_CONTROL, 32'(n) << 8);
      mb_expect(MB_DETAIL, 32'h0);
      mb_expect(MB_READ, 32'h0);
    end
    mb_run();
    $display("mbist_faults: round %0d, fail bits %03h,%s", round, planted, text);
  endtask

  // A bit of u_hp6 that sticks at 0 only after the heap row's checkerboard has passed word 0 for the last
  // time (element 7 reads it at S + 3,075, and the solid background's element 1 at S + 3,842). Its first
  // failing read is the solid background's first, which only the background carried to the checker names.
  task automatic mb_late_fault();
    shp_sram_fault::clear_faults();
    mb_start();
    while (model.cycle < model.mb_s + 3400) @(posedge clk);
    shp_sram_fault::plant_stuck(8, 0, 0, 0);
    if (MB_SRAMS > 12) shp_sram_fault::plant_stuck(12, 0, 0, 0);
    mb_wait_end();
    wait_init();
    axi_align();
    mb_expect(MB_STATUS, mb_status_after((MB_SRAMS > 12) ? 13'h1100 : 13'h100));
    mb_select(8);
    mb_expect(MB_DETAIL, 32'h8000_0000);
    mb_expect(MB_READ, 32'h0000_0111);
    if (MB_SRAMS > 12) begin
      mb_select(12);
      mb_expect(MB_DETAIL, 32'h8000_0000);
      mb_expect(MB_READ, 32'h0000_0111);
    end
    mb_run();
    $display("mbist_faults: a fault that appears in the heap row's solid background is reported there");
  endtask

  task automatic test_mbist_faults();
    watchdog_cycles = 140000;
    for (int round = 0; round < MB_ROUNDS; round++) mb_faults_round(round);
    mb_late_fault();
    shp_sram_fault::clear_faults();
  endtask

  // ------------------------------------------------------------------

  initial begin
    int seed, rounds;
    longint rise;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 1;
    if (!$value$plusargs("trace=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_len=%d", trace_len)) trace_len = 400;
    start_up();

    // The SRAMs in the design must be those the define promised
    for (int n = 0; n < 13; n++)
      if (shp_sram_fault::present[n] != MB_PRESENT[n])
        fail($sformatf("bench: SRAM %0d (%s) is %s the design, but the bench was built for %0d flop levels", n,
                       shp_sram_fault::sram_name(n), shp_sram_fault::present[n] ? "in" : "missing from", FLOP_LEVELS));

    case (test_name)
      "workload":     test_workload();
      "ramp":         test_ramp();
      "heap_spacing": test_heap_spacing();
      "onecell":      test_onecell();
      "swap_window":  test_swap_window();
      "tighten_queued": test_tighten_queued();
      "tighten_enqueue": test_tighten_enqueue();
      "resets", "reset_core", "reset_axi": begin
        if (test_name != "reset_axi") test_reset_core();
        if (test_name != "reset_core") test_reset_axi();
      end
      "framer_reset": test_framer_reset();
      "credit_hold":  test_credit_hold();
      "registers":    test_registers();
      "random":
        for (int k = 0; k < rounds; k++) begin
          if (k > 0) begin
            core_reset_pulse(RESET_DELAY, rise);
            wait_init();
            axi_align();
          end
          test_random(seed + k);
        end
      "enqueue_load": test_enqueue_load();
      "tighten_rate": test_tighten_rate();
      "mbist", "mbist_faults": begin
        fork
          mb_server();
        join_none
        if (test_name == "mbist") test_mbist();
        else test_mbist_faults();
      end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    pass();
  end

endmodule
