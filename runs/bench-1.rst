Testbench of release 1.5: its diff against release 1.4 and the review
=====================================================================

Release 1.5 lifts the testbench lock so that the bench runs both configurations. The bench takes its level count
from ``SHP_FLOP_LEVELS``, which ``design_fl5.json`` gives to the RTL and to the bench, and every memory test
check covers the configuration's SRAMs: twelve in the six-level block, thirteen in the derivative, where
``u_hp5`` is SRAM 12 (0x4014 bit 28, select 12). The diff below is ``git diff f86714e 5f8f99d -- tb/``, the bench
of the release commit against release 1.4's.

The first form of the diff (commit ``9bca030``) went to a reviewer with no part in it, who read it for a check
that was weakened, a case that was dropped or a figure that was loosened, and ran the bench on both
configurations and on six mutants of the RTL and the bench. Nothing was weakened, dropped or loosened (*Huashan-SHP
design review*, section Release 1.5: the testbench diff). Two gaps in the new checks came back, and both were
closed before the release commit (``5f8f99d``):

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - case
     - gap
     - fix and its check
   * - 107
     - every ``u_hp5`` check rested on the define; a bench built for six levels passed a derivative whose
       ``u_hp5`` result never reached the control
     - each SRAM model marks itself present, and the bench stops unless the SRAMs present are those its level
       count promises; make bench-levels-bad (in CI) stops at cycle 527 on ``SRAM 12 (u_hp5) is in the design,
       but the bench was built for 6 flop levels``
   * - 108
     - ``u_hp5``'s background bit was only ever seen at 0
     - at five levels the late fault is planted in ``u_hp5`` too and its details read through select 12

With the release commit's bench all twelve runs pass on both configurations in sign-off's bench and in the
four-state simulator (the workload in 76,584 cycles, the memory test in 14,340), and sign-off's fault check
(a stuck bit planted in ``u_lnk0``'s model) still passes. At six levels the bench prints the same report lines
as release 1.4's, with 124 more cycles in ``test=registers`` and 1,416 more in ``test=mbist_faults`` for the
added reads.

.. code-block:: diff

   diff --git a/tb/shaper_tb.sv b/tb/shaper_tb.sv
   index 9c9f320..5332d0a 100644
   --- a/tb/shaper_tb.sv
   +++ b/tb/shaper_tb.sv
   @@ -85,6 +85,16 @@ module shaper_tb;
        .scan_out      (scan_out)
      );
    
   +  // Flop levels as the design description's define gives them. The five-level derivative adds u_hp5
   +  // to the memory test as SRAM 12.
   +`ifdef SHP_FLOP_LEVELS
   +  localparam int FLOP_LEVELS = `SHP_FLOP_LEVELS;
   +`else
   +  localparam int FLOP_LEVELS = 6;
   +`endif
   +  localparam int MB_SRAMS = (FLOP_LEVELS < 6) ? 13 : 12;
   +  localparam bit [12:0] MB_PRESENT = 13'((1 << MB_SRAMS) - 1);
   +
      localparam int AXI_TIMEOUT = 20000;
      localparam int ENQ_TIMEOUT = 4000;
    
   @@ -1975,6 +1985,15 @@ module shaper_tb;
        tighten_chain(620, 8, 0);
        tighten_chain(630, 8, 40);
        far_bound(700);
   +
   +    // select 12 read back before any memory test
   +    axi_put(MB_CONTROL, 32'hffff_fcfe, 4'b0010);
   +    axi_expect(MB_CONTROL, 32'h0000_0c00);
   +    axi_expect(MB_STATUS, 32'h0);
   +    axi_expect(MB_DETAIL, 32'h0);
   +    axi_expect(MB_READ, 32'h0);
   +    axi_put(MB_CONTROL, 32'h0, 4'b0010);
   +    axi_expect(MB_CONTROL, 32'h0);
      endtask
    
      // A tightening write whose bound lies past slot 32,768 while now is still below it, so bit 15
   @@ -2548,12 +2567,12 @@ module shaper_tb;
        mb_list.push_back('{MB_CHECK, addr, 32'h0, 4'h0});
      endfunction
    
   -  function automatic void mb_busy(input bit [11:0] allowed);
   +  function automatic void mb_busy(input bit [12:0] allowed);
        mb_list.push_back('{MB_BUSY, MB_STATUS, 32'(allowed), 4'h0});
      endfunction
    
      // A status read answered well inside the test shows busy, with done and pass cleared by the
   -  // start, and no fail bit beyond those allowed
   +  // start, and no fail bit beyond those allowed. Bit 28 (u_hp5) reads 0 at six levels.
      task automatic mb_server();
        mb_access access;
        bit [31:0] data;
   @@ -2572,8 +2591,9 @@ module shaper_tb;
            if (k_r <= model.mb_s + MB_SLACK || k_r > model.mb_s + MB_CYCLES_MIN)
              fail("bench: status read answered outside the memory test");
            if (!data[0]) fail($sformatf("status reads %08h during the memory test, busy low", data));
   -        if (data[31:28] != 0 || data[15:1] != 0) fail($sformatf("status reads %08h during the memory test", data));
   -        if ((data[27:16] & ~access.data[11:0]) != 0)
   +        if (data[31:29] != 0 || data[15:1] != 0 || (data[28:16] & ~MB_PRESENT) != 0)
   +          fail($sformatf("status reads %08h during the memory test", data));
   +        if ((data[28:16] & ~access.data[12:0]) != 0)
              fail($sformatf("status reads %08h during the memory test, a fail bit of a fault-free SRAM set", data));
          end else begin
            axi_check(access.addr, data);
   @@ -2599,14 +2619,14 @@ module shaper_tb;
      endfunction
    
      // status after a test: done, and pass when no SRAM failed
   -  function automatic bit [31:0] mb_status_after(input bit [11:0] failed);
   -    return {4'b0, failed, 13'b0, failed == 0, 1'b1, 1'b0};
   +  function automatic bit [31:0] mb_status_after(input bit [12:0] failed);
   +    return {3'b0, failed, 13'b0, failed == 0, 1'b1, 1'b0};
      endfunction
    
      // the details of every SRAM after a fault-free test
      function automatic void mb_clean();
        mb_expect(MB_STATUS, mb_status_after(0));
   -    for (int n = 0; n < 12; n++) begin
   +    for (int n = 0; n < MB_SRAMS; n++) begin
          mb_select(n);
          mb_expect(MB_DETAIL, 32'h0);
          mb_expect(MB_READ, 32'h0);
   @@ -2640,7 +2660,7 @@ module shaper_tb;
      endtask
    
      // status reads every gap cycles while the test runs
   -  task automatic mb_busy_reads(input int reads, input int gap, input bit [11:0] allowed);
   +  task automatic mb_busy_reads(input int reads, input int gap, input bit [12:0] allowed);
        for (int k = 0; k < reads; k++) begin
          if (k > 0) wait_cycles(gap);
          mb_busy(allowed);
   @@ -2856,7 +2876,7 @@ module shaper_tb;
    
      function automatic int mb_words(int n);
        if (n < 8) return 512;
   -    if (n < 10) return 64;
   +    if (n < 10 || n == 12) return 64;
        return 256;
      endfunction
    
   @@ -3012,9 +3032,9 @@ module shaper_tb;
      int    mb_starts = MB_STARTS;
    
      task automatic mb_faults_round(input int round);
   -    bit [11:0] planted;
   -    bit [31:0] where [12];
   -    bit [31:0] reads [12][MB_STARTS];
   +    bit [12:0] planted;
   +    bit [31:0] where [13];
   +    bit [31:0] reads [13][MB_STARTS];
        bit [31:0] got, how;
        bit found, expected, matched;
        int n, start, address, bit_at, element, background, other;
   @@ -3024,11 +3044,11 @@ module shaper_tb;
        // bound is a variable, so that the simulator does not unroll the march.
        shp_sram_fault::clear_faults();
        planted = 0;
   -    for (n = 0; n < 12; n++) begin
   +    for (n = 0; n < MB_SRAMS; n++) begin
          mb_plant(n, (n + round) % 6);
          planted[n] = shp_sram_fault::kind[n] != shp_sram_fault::FAULT_NONE;
        end
   -    for (int t = 0; t < 12 * mb_starts; t++) begin
   +    for (int t = 0; t < MB_SRAMS * mb_starts; t++) begin
          n = t / mb_starts;
          start = t % mb_starts;
          march_first_fail(n, 2'(start), found, address, bit_at, element, background, expected);
   @@ -3048,8 +3068,8 @@ module shaper_tb;
        mb_expect(MB_STATUS, mb_status_after(planted));
        mb_run();
    
   -    // each SRAM's details, and none past index 11
   -    for (n = 0; n < 12; n++) begin
   +    // each SRAM's details, and none past the last
   +    for (n = 0; n < MB_SRAMS; n++) begin
          mb_select(n);
          mb_expect(MB_CONTROL, 32'(n) << 8);
          mb_check(MB_DETAIL);
   @@ -3072,9 +3092,12 @@ module shaper_tb;
          if (planted[n])
            text = $sformatf("%s %0d:%s@%0d.%0d", text, n, mb_kind_names[(n + round) % 6], got[8:0], got[21:16]);
        end
   -    mb_select(12);
   -    mb_expect(MB_DETAIL, 32'h0);
   -    mb_expect(MB_READ, 32'h0);
   +    for (n = MB_SRAMS; n < 16; n++) begin
   +      mb_select(n);
   +      mb_expect(MB_CONTROL, 32'(n) << 8);
   +      mb_expect(MB_DETAIL, 32'h0);
   +      mb_expect(MB_READ, 32'h0);
   +    end
        mb_run();
        $display("mbist_faults: round %0d, fail bits %03h,%s", round, planted, text);
      endtask
   @@ -3087,13 +3110,19 @@ module shaper_tb;
        mb_start();
        while (model.cycle < model.mb_s + 3400) @(posedge clk);
        shp_sram_fault::plant_stuck(8, 0, 0, 0);
   +    if (MB_SRAMS > 12) shp_sram_fault::plant_stuck(12, 0, 0, 0);
        mb_wait_end();
        wait_init();
        axi_align();
   -    mb_expect(MB_STATUS, mb_status_after(12'h100));
   +    mb_expect(MB_STATUS, mb_status_after((MB_SRAMS > 12) ? 13'h1100 : 13'h100));
        mb_select(8);
        mb_expect(MB_DETAIL, 32'h8000_0000);
        mb_expect(MB_READ, 32'h0000_0111);
   +    if (MB_SRAMS > 12) begin
   +      mb_select(12);
   +      mb_expect(MB_DETAIL, 32'h8000_0000);
   +      mb_expect(MB_READ, 32'h0000_0111);
   +    end
        mb_run();
        $display("mbist_faults: a fault that appears in the heap row's solid background is reported there");
      endtask
   @@ -3117,6 +3146,13 @@ module shaper_tb;
        if (!$value$plusargs("trace=%d", trace_from)) trace_from = -1;
        if (!$value$plusargs("trace_len=%d", trace_len)) trace_len = 400;
        start_up();
   +
   +    // The SRAMs in the design must be those the define promised
   +    for (int n = 0; n < 13; n++)
   +      if (shp_sram_fault::present[n] != MB_PRESENT[n])
   +        fail($sformatf("bench: SRAM %0d (%s) is %s the design, but the bench was built for %0d flop levels", n,
   +                       shp_sram_fault::sram_name(n), shp_sram_fault::present[n] ? "in" : "missing from", FLOP_LEVELS));
   +
        case (test_name)
          "workload":     test_workload();
          "ramp":         test_ramp();
   diff --git a/tb/shp_sram_models.sv b/tb/shp_sram_models.sv
   index 7224543..90095bc 100644
   --- a/tb/shp_sram_models.sv
   +++ b/tb/shp_sram_models.sv
   @@ -2,7 +2,8 @@
    
    package shp_sram_fault;
    
   -  localparam int SRAMS = 12;
   +  // Index 12 (u_hp5) exists only in the five-level derivative
   +  localparam int SRAMS = 13;
    
      typedef enum int {
        FAULT_NONE,
   @@ -23,6 +24,7 @@ package shp_sram_fault;
      int        other_address [SRAMS] = '{default: 0};
      int        other_bit     [SRAMS] = '{default: 0};
      bit        rising        [SRAMS] = '{default: 1'b0};
   +  bit        present       [SRAMS] = '{default: 1'b0};
    
      function automatic string sram_name(int n);
        case (n)
   @@ -37,7 +39,8 @@ package shp_sram_fault;
          8: return "u_hp6";
          9: return "u_hp7";
          10: return "u_hp8";
   -      default: return "u_hp9";
   +      11: return "u_hp9";
   +      default: return "u_hp5";
        endcase
      endfunction
    
   @@ -116,7 +119,10 @@ module shp_sram_array #(
      logic [BITS-1:0] memory [WORDS];
      int index;
    
   -  initial index = sram_index($sformatf("%m"));
   +  initial begin
   +    index = sram_index($sformatf("%m"));
   +    if (index >= 0) present[index] = 1'b1;
   +  end
    
      function automatic bit faulty(fault_kind k);
        return index >= 0 && kind[index] == k;
