`timescale 1ns/1ps
// Random four-state run of the RTL, listing the SRAM inputs that are never 0 or 1
module pin_watch #(
  parameter int W = 1,
  parameter string NAME = ""
) (
  input logic         clk,
  input logic         sample,
  input logic [W-1:0] pins
);
  bit known [W];
  int x_cycles [W];

  always @(negedge clk) begin
    if (sample) begin
      for (int i = 0; i < W; i++) begin
        if (pins[i] === 1'b0 || pins[i] === 1'b1) known[i] = 1'b1;
        else x_cycles[i]++;
      end
    end
  end

  function automatic int report();
    int count = 0;
    for (int i = 0; i < W; i++) begin
      if (!known[i]) begin
        $display("ALWAYS_X %s[%0d]", NAME, i);
        count++;
      end
    end
    return count;
  endfunction
endmodule

module xtrace_tb;
  localparam real PERIOD_NS = 10.0;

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

  initial forever begin
    #(PERIOD_NS / 2.0);
    clk = 1;
    axi_aclk = ~axi_aclk;
    #(PERIOD_NS / 2.0);
    clk = 0;
  end

  // Run settings
  int cycles = 20000;
  int reset_cycles = 0;
  int reset_percent = 0;
  int seed = 1;
  int from_cycle = 0;
  int cycle = 0;
  bit sample = 0;

  // Heap depth reached and initialization seen
  int deepest = -1;
  int init_done = 0;
  int core_resets = 0;
  int ops = 0;
  int enqueues = 0;
  int inserts = 0;
  int updates = 0;
  int pending_cycles = 0;
  int ready_core = 0;
  int hold_cycles = 0;
  int busy_cycles = 0;
  int dep_valid_cycles = 0;
  int second_cycles = 0;
  int s_valid_cycles = 0;
  int x_ins_ack = 0;
  int x_dep_busy = 0;
  int x_tok0 = 0;
  int x_ins_valid = 0;
  int x_s_time = 0;
  int x_decide = 0;
  int x_ins_time_first = -1;

  always @(negedge clk) begin
    sample <= (cycle >= from_cycle);
    for (int k = 0; k < 10; k++)
      if (dut.u_heap.tok_active[k] === 1'b1 && k > deepest) deepest = k;
    if (dut.u_heap.tok_active[0] === 1'b1) ops++;
    if (dut.u_heap.ready === 1'b1) init_done++;
    if (enq_valid === 1'b1 && enq_ready === 1'b1) enqueues++;
    if (dut.u_heap.ins_ack === 1'b1) inserts++;
    if (dut.u_heap.upd_ack === 1'b1) updates++;
    if (dut.enq_pending === 1'b1) pending_cycles++;
    if (dut.core_ready === 1'b1) ready_core++;
    if (dut.test_hold === 1'b1) hold_cycles++;
    if (dut.dep_busy === 1'b1) busy_cycles++;
    if (dep_valid === 1'b1) dep_valid_cycles++;
    if (dut.u_seq.ins_second === 1'b1) second_cycles++;
    if (dut.s_valid === 1'b1) s_valid_cycles++;
    if ($isunknown(dut.u_heap.ins_ack)) x_ins_ack++;
    if ($isunknown(dut.dep_busy)) x_dep_busy++;
    if ($isunknown(dut.u_heap.tok_active)) x_tok0++;
    if ($isunknown(dut.u_heap.ins_valid)) x_ins_valid++;
    if (dut.s_valid === 1'b1 && $isunknown(dut.s_time)) x_s_time++;
    if ($isunknown(dut.decide)) x_decide++;
    if (x_ins_time_first < 0 && dut.u_heap.ins_ack === 1'b1)
      $display("INSERT cycle %0d ins_time=%h ins_conn=%h", cycle, dut.u_heap.ins_time, dut.u_heap.ins_conn);
    if (dut.u_seq.gcra_start === 1'b1)
      $display("GCRA cycle %0d desc_word=%h tat_peak=%h tat_sust=%h reference=%h",
               cycle, dut.u_seq.desc_word, dut.u_seq.tat_peak, dut.u_seq.tat_sust, dut.u_seq.gcra_reference);
    if (dut.core_rst_n === 1'b0) core_resets++;
  end

  // First known value of a watched pin, for tracing
  bit traced = 0;
  always @(negedge clk) begin
    if ($test$plusargs("trace") && !traced && (dut.u_hp6.u_mem.A_DIN[0] === 1'b0 || dut.u_hp6.u_mem.A_DIN[0] === 1'b1)) begin
      traced = 1;
      $display("TRACE cycle %0d hp6 A_DIN[0]=%b select=%b wr_half1=%h wr_take=%b core_rst_n=%b unit_rst_n=%b",
               cycle, dut.u_hp6.u_mem.A_DIN[0], dut.test_hp_select, dut.u_heap.wr_half[1],
               dut.u_heap.step[6].memory_write.wr_take, dut.core_rst_n, dut.unit_rst_n);
    end
  end

  // SRAM inputs
  `define WATCH(inst, pin, width) \
    pin_watch #(.W(width), .NAME(`"inst.u_mem/pin`")) w_``inst``_``pin (.clk(clk), .sample(sample), .pins(dut.inst.u_mem.pin));
  `define WATCH_ALL(inst, abits, dbits) \
    `WATCH(inst, A_MEN, 1) \
    `WATCH(inst, A_WEN, 1) \
    `WATCH(inst, A_REN, 1) \
    `WATCH(inst, A_ADDR, abits) \
    `WATCH(inst, A_DIN, dbits) \
    `WATCH(inst, A_BM, dbits)

  `WATCH_ALL(u_sta0, 9, 64)
  `WATCH_ALL(u_sta1, 9, 64)
  `WATCH_ALL(u_dsc0, 9, 64)
  `WATCH_ALL(u_dsc1, 9, 64)
  `WATCH_ALL(u_lnk0, 9, 16)
  `WATCH_ALL(u_lnk1, 9, 16)
  `WATCH_ALL(u_lnk2, 9, 16)
  `WATCH_ALL(u_lnk3, 9, 16)
  `WATCH_ALL(u_hp6, 6, 64)
  `WATCH_ALL(u_hp7, 6, 64)
  `WATCH_ALL(u_hp8, 8, 64)
  `WATCH_ALL(u_hp9, 8, 64)


  // Registers that the equivalence proof left to the random runs, and some that it proved
  pin_watch #(.W(1), .NAME("REG u_heap.step[0].advance.p_q[1]")) r_p0 (.clk(clk), .sample(sample), .pins(dut.u_heap.step[0].advance.p_q[1]));
  pin_watch #(.W(1), .NAME("REG u_heap.step[1].advance.p_q[2]")) r_p1 (.clk(clk), .sample(sample), .pins(dut.u_heap.step[1].advance.p_q[2]));
  pin_watch #(.W(1), .NAME("REG u_heap.step[2].advance.p_q[3]")) r_p2 (.clk(clk), .sample(sample), .pins(dut.u_heap.step[2].advance.p_q[3]));
  pin_watch #(.W(1), .NAME("REG u_heap.step[3].advance.p_q[4]")) r_p3 (.clk(clk), .sample(sample), .pins(dut.u_heap.step[3].advance.p_q[4]));
  pin_watch #(.W(1), .NAME("REG u_heap.step[4].advance.p_q[5]")) r_p4 (.clk(clk), .sample(sample), .pins(dut.u_heap.step[4].advance.p_q[5]));
  pin_watch #(.W(1), .NAME("REG u_heap.step[5].advance.p_q[6]")) r_p5 (.clk(clk), .sample(sample), .pins(dut.u_heap.step[5].advance.p_q[6]));
  pin_watch #(.W(1), .NAME("REG u_heap.step[6].advance.p_q[7]")) r_p6 (.clk(clk), .sample(sample), .pins(dut.u_heap.step[6].advance.p_q[7]));
  pin_watch #(.W(1), .NAME("REG u_heap.step[7].advance.p_q[8]")) r_p7 (.clk(clk), .sample(sample), .pins(dut.u_heap.step[7].advance.p_q[8]));
  pin_watch #(.W(2), .NAME("REG u_heap.step[6].memory_write.wr_status")) r_s6 (.clk(clk), .sample(sample), .pins(dut.u_heap.step[6].memory_write.wr_status));
  pin_watch #(.W(2), .NAME("REG u_heap.step[7].memory_write.wr_status")) r_s7 (.clk(clk), .sample(sample), .pins(dut.u_heap.step[7].memory_write.wr_status));
  pin_watch #(.W(20), .NAME("REG u_heap.step[9].memory_write.wr_child_time")) r_ct9 (.clk(clk), .sample(sample), .pins(dut.u_heap.step[9].memory_write.wr_child_time));
  pin_watch #(.W(10), .NAME("REG u_heap.step[9].memory_write.wr_child_conn")) r_cc9 (.clk(clk), .sample(sample), .pins(dut.u_heap.step[9].memory_write.wr_child_conn));
  pin_watch #(.W(1), .NAME("REG u_heap.wr_addr[13]")) r_a13 (.clk(clk), .sample(sample), .pins(dut.u_heap.wr_addr[1][5]));
  pin_watch #(.W(1), .NAME("REG contrast u_heap.step[9].memory_write.wr_take")) r_k_take9 (.clk(clk), .sample(sample), .pins(dut.u_heap.step[9].memory_write.wr_take));
  pin_watch #(.W(1), .NAME("REG contrast u_heap.step[9].memory_write.wr_status[1]")) r_k_s9 (.clk(clk), .sample(sample), .pins(dut.u_heap.step[9].memory_write.wr_status[1]));
  pin_watch #(.W(20), .NAME("REG contrast u_heap.step[6].memory_write.wr_other_time")) r_k_ot6 (.clk(clk), .sample(sample), .pins(dut.u_heap.step[6].memory_write.wr_other_time));
  pin_watch #(.W(1), .NAME("REG contrast u_heap.step[0].advance.p_q[0]")) r_k_p0 (.clk(clk), .sample(sample), .pins(dut.u_heap.step[0].advance.p_q[0]));
  pin_watch #(.W(4), .NAME("REG contrast u_heap.step[3].advance.p_q[3:0]")) r_k_p3 (.clk(clk), .sample(sample), .pins(dut.u_heap.step[3].advance.p_q[3:0]));

  // Random inputs after the falling edge
  task automatic drive();
    enq_valid = $urandom;
    enq_conn = $urandom;
    enq_ptr = $urandom;
    dep_credit = $urandom;
    s_axi_awvalid = $urandom;
    s_axi_awaddr = $urandom;
    s_axi_awprot = $urandom;
    s_axi_wvalid = $urandom;
    s_axi_wdata = $urandom;
    s_axi_wstrb = $urandom;
    s_axi_bready = $urandom;
    s_axi_arvalid = $urandom;
    s_axi_araddr = $urandom;
    s_axi_arprot = $urandom;
    s_axi_rready = $urandom;
    scan_in = $urandom;
    if (cycle < reset_cycles) begin
      rst_n = 0;
      axi_aresetn = 0;
    end else begin
      rst_n = ($urandom % 100) >= reset_percent;
      axi_aresetn = ($urandom % 100) >= reset_percent;
    end
  endtask

  initial begin
    int total;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("reset_percent=%d", reset_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("from=%d", from_cycle));
    void'($urandom(seed));
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      #1;
      drive();
    end
    @(negedge clk);
    total = 0;
    `define REPORT_ALL(inst) \
      total += w_``inst``_A_MEN.report(); total += w_``inst``_A_WEN.report(); total += w_``inst``_A_REN.report(); \
      total += w_``inst``_A_ADDR.report(); total += w_``inst``_A_DIN.report(); total += w_``inst``_A_BM.report();
    `REPORT_ALL(u_sta0)
    `REPORT_ALL(u_sta1)
    `REPORT_ALL(u_dsc0)
    `REPORT_ALL(u_dsc1)
    `REPORT_ALL(u_lnk0)
    `REPORT_ALL(u_lnk1)
    `REPORT_ALL(u_lnk2)
    `REPORT_ALL(u_lnk3)
    `REPORT_ALL(u_hp6)
    `REPORT_ALL(u_hp7)
    `REPORT_ALL(u_hp8)
    `REPORT_ALL(u_hp9)
    void'(r_p0.report());
    void'(r_p1.report());
    void'(r_p2.report());
    void'(r_p3.report());
    void'(r_p4.report());
    void'(r_p5.report());
    void'(r_p6.report());
    void'(r_p7.report());
    void'(r_s6.report());
    void'(r_s7.report());
    void'(r_ct9.report());
    void'(r_cc9.report());
    void'(r_a13.report());
    void'(r_k_take9.report());
    void'(r_k_s9.report());
    void'(r_k_ot6.report());
    void'(r_k_p0.report());
    void'(r_k_p3.report());
    $display("SUMMARY always_x=%0d deepest_step=%0d heap_ops=%0d ready_cycles=%0d core_reset_cycles=%0d cycles=%0d",
             total, deepest, ops, init_done, core_resets, cycles);
    $display("TRAFFIC enqueues=%0d inserts=%0d updates=%0d enq_pending_cycles=%0d core_ready_cycles=%0d test_hold_cycles=%0d",
             enqueues, inserts, updates, pending_cycles, ready_core, hold_cycles);
    $display("BLOCK dep_busy_cycles=%0d dep_valid_cycles=%0d ins_second_cycles=%0d s_valid_cycles=%0d",
             busy_cycles, dep_valid_cycles, second_cycles, s_valid_cycles);
    $display("XCOUNT ins_ack=%0d dep_busy=%0d tok_active=%0d ins_valid=%0d s_time_while_valid=%0d decide=%0d",
             x_ins_ack, x_dep_busy, x_tok0, x_ins_valid, x_s_time, x_decide);
    $finish;
  end
endmodule
