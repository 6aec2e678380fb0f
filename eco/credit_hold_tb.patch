Credit hold at CSR 0x400C: the testbench of the metal-only revision, +test=credit_hold, also run at the end of
+test=framer_reset, and 0x400C no longer taken as an unmapped word

diff -ruN a/tb/shaper_tb.sv b/tb/shaper_tb.sv
--- a/tb/shaper_tb.sv
+++ b/tb/shaper_tb.sv
@@ -201,6 +201,11 @@
   longint ins_first = 0;
   longint ins_last = 0;
 
+  // credit hold seen from the set's response until dep_credit_ready rises again
+  bit     framer_in_reset = 0;
+  bit     hold_on = 0;
+  longint ready_high_at = -1;
+
   // Framer model: a buffer of framer_depth cells that the trunk empties, and the credits it owes
   // for its free places. framer_on is low while the framer is in its own reset.
   bit  framer_on = 0;
@@ -290,6 +295,14 @@
     end
 
     if (model.seen_reset && dep_credit && !dep_credit_ready) unready_pulses++;
+    if (model.dep_event && framer_in_reset) fail("cell sent while the framer is in its own reset");
+    if (hold_on && model.seen_reset) begin
+      if (dep_valid) fail("dep_valid while credit_hold is set");
+      if (dep_credit_ready) begin
+        hold_on = 0;
+        ready_high_at = model.cycle;
+      end
+    end
 
     // the framer's credit rule, on the values sampled at this edge
     if (framer_on && model.seen_reset) begin
@@ -756,7 +769,7 @@
 
   function automatic bit [15:0] unmapped_addr();
     case (urange(0, 7))
-      0: return 16'h400c;
+      0: return 16'h4014;
       1: return 16'h4010;
       2: return 16'h5000;
       3: return 16'h7ffc;
@@ -1582,6 +1595,115 @@
     wait_empty(4000);
     wait_cycles(400);
     framer_on = 0;
+    test_credit_hold();
+  endtask
+
+  // ------------------------------------------------------------------
+  // +test=credit_hold: a reset of the framer alone under credit_hold
+
+  localparam bit [15:0] HOLD_ADDR = 16'h400c;
+
+  task automatic hold_write(input bit [31:0] data, input bit [3:0] strb = 4'hf);
+    axi_put(HOLD_ADDR, data, strb);
+  endtask
+
+  // Every connection is backlogged and refilled when a departure empties it, and the framer
+  // drains at the trunk rate. Software sets credit_hold, waits for the response, resets the
+  // framer, which drops the cells in its buffer, releases it and clears the hold. From the
+  // set's response until dep_credit_ready rises the shaper must send nothing and count nothing.
+  task automatic test_credit_hold();
+    bit [31:0] data;
+    longint set_done, clear_taken, clear_done, deps;
+    int dropped;
+    watchdog_cycles = model.cycle + 150000;
+    credit_mode = CR_OFF;
+    framer_on = 0;
+    axi_expect(HOLD_ADDR, 32'h0);
+    fork
+      for (int c = 0; c < CONNS; c++) set_desc(c, urange(1, 40), urange(0, 20), urange(1, 80), urange(0, 200));
+      for (int c = 0; c < CONNS; c++) begin
+        while (!desc_ready(c)) @(negedge clk);
+        enq_new(c);
+      end
+    join
+    for (int c = 0; c < CONNS; c++) if (model.count[c] == 0) enq_new(c);
+
+    // the framer starts empty and owes what the shaper does not hold
+    framer_depth = 8;
+    framer_held = 0;
+    framer_owed = framer_depth - model.credit;
+    framer_acc = 0.0;
+    framer_peak = 0;
+    framer_on = 1;
+    credit_mode = CR_FRAMER;
+    refill_on = 1;
+    fork
+      refill_loop();
+    join_none
+    while (model.nback != CONNS || framer_held < framer_depth - 2) @(negedge clk);
+    $display("credit_hold: %0d connections backlogged, %0d cells in the framer",
+             model.nback, framer_held);
+
+    // set, with every other bit written too
+    hold_write(32'hffff_ffff);
+    set_done = b_hs_at;
+    hold_on = 1;
+
+    // the framer's own reset, with the cells in its buffer dropped
+    framer_on = 0;
+    framer_in_reset = 1;
+    dropped = framer_held;
+    framer_held = 0;
+    framer_owed = 0;
+    framer_acc = 0.0;
+    wait_cycles(40);
+    framer_in_reset = 0;
+    framer_on = 1;
+
+    // the register while the hold is in force, through an AXI reset
+    axi_expect(HOLD_ADDR, 32'h1);
+    axi_expect(16'h4008, 32'h0);
+    hold_write(32'h0, 4'he);
+    axi_expect(HOLD_ADDR, 32'h1);
+    axi_reset_pulse();
+    axi_expect(HOLD_ADDR, 32'h1);
+    if (!hold_on) fail("dep_credit_ready rose before credit_hold was cleared");
+
+    // clear; dep_credit_ready must rise after the write is taken and before its response
+    hold_write(32'h0);
+    clear_taken = aw_hs_at;
+    clear_done = b_hs_at;
+    if (hold_on || ready_high_at <= clear_taken || ready_high_at > clear_done + 1)
+      fail($sformatf("dep_credit_ready rose at %0d for a clear taken at %0d and answered at %0d",
+                     ready_high_at, clear_taken, clear_done));
+    $display("credit_hold: held from the set's response at %0d to the clear taken at %0d, %0d cells dropped by the framer",
+             set_done, clear_taken, dropped);
+    axi_expect(HOLD_ADDR, 32'h0);
+    hold_write(32'h1, 4'h0);
+    axi_expect(HOLD_ADDR, 32'h0);
+
+    // traffic resumes, and every cell left in the shaper is sent
+    deps = dep_seen;
+    wait_cycles(3000);
+    $display("credit_hold: %0d departures in the 3000 cycles after the clear, framer peak %0d of %0d",
+             dep_seen - deps, framer_peak, framer_depth);
+    if (dep_seen - deps < 100) fail("traffic did not resume after credit_hold was cleared");
+    refill_on = 0;
+    while (refill_q.size() > 0) @(negedge clk);
+    wait_empty(60000);
+
+    // a core reset clears the hold
+    hold_write(32'h1);
+    hold_on = 1;
+    wait_cycles(20);
+    hold_on = 0;
+    core_reset_pulse(RESET_DELAY, deps);
+    wait_init();
+    axi_align();
+    axi_expect(HOLD_ADDR, 32'h0);
+    for (int c = 0; c < 8; c++) enq_new(c);
+    wait_empty(4000);
+    framer_on = 0;
   endtask
 
   task automatic resumed_after_reset(input int cycles);
@@ -2348,6 +2470,7 @@
       "reset_core":   test_reset_core();
       "reset_axi":    test_reset_axi();
       "framer_reset": test_framer_reset();
+      "credit_hold":  test_credit_hold();
       "registers":    test_registers();
       "random":       test_random(seed);
       "enqueue_load": test_enqueue_load();
diff -ruN a/tb/shp_ref_model.sv b/tb/shp_ref_model.sv
--- a/tb/shp_ref_model.sv
+++ b/tb/shp_ref_model.sv
@@ -152,6 +152,13 @@
     bit        wr_busy;
     bit [15:0] wr_addr;
 
+    // credit_hold, and a write of it in flight or dropped by an AXI reset
+    bit        hold;
+    bit        hold_new;
+    bit        hold_busy;
+    bit        hold_unsure;
+    longint    hold_until;
+
     // events of the last step, for the bench
     bit     reset_event;
     bit     dep_event;
@@ -199,6 +206,11 @@
       wr_busy = 0;
       w1c_busy = 0;
       w1c_until = -FAR;
+      hold = 0;
+      hold_new = 0;
+      hold_busy = 0;
+      hold_unsure = 0;
+      hold_until = -FAR;
       departures = 0;
       enqueues = 0;
       inserts = 0;
@@ -271,6 +283,8 @@
       elig_dirty = 1;
       cap_valid = 0;
       running = 0;
+      hold = 0;
+      hold_until = cycle;
       for (int c = 0; c < CONNS; c++) push_history(c);
     endfunction
 
@@ -456,6 +470,7 @@
       string err;
       longint now_k;
       int r, bound;
+      bit held, hold_sure;
       if (!seen_reset) return "";
 
       // core reset: the outputs hold their reset values up to the edge at which it ends
@@ -470,7 +485,13 @@
         if (dep_credit_ready) return "dep_credit_ready high during core reset";
         return "";
       end
-      if (!dep_credit_ready) return "dep_credit_ready low outside a core reset";
+      // While credit_hold is set the counter stays at 0. Between a write of the bit and its
+      // response either value may be in force.
+      held = !dep_credit_ready;
+      hold_sure = !hold_busy && !hold_unsure;
+      if (held && !hold && hold_sure) return "dep_credit_ready low outside a core reset or a credit hold";
+      if (!held && hold && hold_sure) return "dep_credit_ready high while credit_hold is set";
+      if (dep_valid && hold && hold_sure) return "dep_valid while credit_hold is set";
 
       // initialization
       if (!running) begin
@@ -543,6 +564,10 @@
 
       if (dep_valid) credit--;
       if (dep_credit && dep_credit_ready) add_credit();
+      if (held) begin
+        credit = 0;
+        opp_start = -1;
+      end
       return "";
     endfunction
 
@@ -749,6 +774,9 @@
         desc_lost[h][c] = 0;
         if (strb != 4'hf && !desc_known[h][c]) desc_lost[h][c] = 1;
         rewrite(c);
+      end else if (addr == 16'h400c && strb[0]) begin
+        hold_busy = 1;
+        hold_new = data[0];
       end else if (addr == 16'h4000 && strb[0] && data[1]) begin
         w1c_busy = 1;
         w1c_from = cycle;
@@ -773,6 +801,11 @@
         desc_busy[h][c] = 0;
         desc_known[h][c] = 1;
         desc_until[h][c] = cycle;
+      end else if (wr_addr == 16'h400c && hold_busy) begin
+        hold = hold_new;
+        hold_busy = 0;
+        hold_unsure = 0;
+        hold_until = cycle;
       end else if (w1c_busy) begin
         w1c_busy = 0;
         w1c_until = cycle;
@@ -791,6 +824,10 @@
         h = wr_addr[2];
         c = wr_addr[12:3];
         desc_lost[h][c] = 1;
+      end else if (wr_addr == 16'h400c && hold_busy) begin
+        hold_busy = 0;
+        hold_unsure = 1;
+        hold_until = cycle;
       end else if (w1c_busy) begin
         w1c_busy = 0;
         w1c_until = cycle;
@@ -931,6 +968,11 @@
             return $sformatf("now reads %0d, model %0d..%0d", data, lo, hi);
           return "";
         end
+        16'h400c: begin
+          if (data[31:1] != 0) return $sformatf("credit_hold word reads %08h", data);
+          if (hold_busy || hold_unsure || hold_until >= k_ar - 2) return "";
+          if (data[0] != hold) return $sformatf("credit_hold reads %0d, model %0d", data[0], hold);
+        end
         16'h4008: begin
           if (data[31:4] == 0)
             for (longint k = k_ar - 2; k <= k_r + 2; k++)
