Credit hold at CSR 0x400C: the RTL change of the metal-only revision, applied by make to a copy of rtl/

--- a/rtl/shaper.sv
+++ b/rtl/shaper.sv
@@ -110,6 +110,7 @@
   logic [3:0]  credit_count;
   logic        credit_overflow;
   logic        overflow_clear;
+  logic        credit_hold;
 
   shp_axi u_axi (
     .axi_aclk      (axi_aclk),
@@ -175,6 +176,7 @@
     .dep_inflight    (dep_inflight),
     .dep_hold        (dep_hold),
     .overflow_clear  (overflow_clear),
+    .credit_hold     (credit_hold),
     .decide          (decide),
     .dep_valid       (dep_valid),
     .dep_conn        (dep_conn),
@@ -250,6 +252,7 @@
     .credit_count    (credit_count),
     .credit_overflow (credit_overflow),
     .overflow_clear  (overflow_clear),
+    .credit_hold     (credit_hold),
     .sta_enable      (sta_enable),
     .sta_write       (sta_write),
     .sta_addr        (sta_addr),
--- a/rtl/shp_dep.sv
+++ b/rtl/shp_dep.sv
@@ -18,6 +18,7 @@
   input  logic        dep_inflight,
   input  logic        dep_hold,
   input  logic        overflow_clear,
+  input  logic        credit_hold,
   output logic        decide,
   output logic        dep_valid,
   output logic [9:0]  dep_conn,
@@ -28,7 +29,8 @@
 );
 
   // Credits, counted only while the framer can see that we count them. The framer grants its
-  // free places again whenever it sees dep_credit_ready low, so a core reset loses no credit.
+  // free places again whenever it sees dep_credit_ready low, so a core reset or a credit hold loses
+  // no credit.
   logic credit_full;
   logic credit_in;
 
@@ -39,7 +41,7 @@
     if (!rst_n) begin
       dep_credit_ready <= 1'b0;
     end else begin
-      dep_credit_ready <= 1'b1;
+      dep_credit_ready <= !credit_hold;
     end
   end
 
@@ -60,6 +62,9 @@
       if (overflow_clear && !(credit_in && !dep_valid && credit_full)) begin
         credit_overflow <= 1'b0;
       end
+      if (credit_hold) begin
+        credit_count <= '0;
+      end
     end
   end
 
--- a/rtl/shp_seq.sv
+++ b/rtl/shp_seq.sv
@@ -58,6 +58,7 @@
   input  logic [3:0]        credit_count,
   input  logic              credit_overflow,
   output logic              overflow_clear,
+  output logic              credit_hold,
 
   output logic [1:0]        sta_enable,
   output logic              sta_write,
@@ -523,13 +524,27 @@
       2'd0: csr_word = {30'd0, credit_overflow, core_ready};
       2'd1: csr_word = {12'd0, now};
       2'd2: csr_word = {28'd0, credit_count};
-      default: csr_word = '0;
+      default: csr_word = {31'd0, credit_hold};
     endcase
   end
 
   assign overflow_clear = in_cycle0 && (job_kind == JOB_REG) && job_write && reg_csr && (job_addr[3:2] == 2'd0)
                           && job_wstrb[0] && job_wdata[1];
 
+  // Credit hold at 0x400C
+  logic hold_write;
+
+  assign hold_write = in_cycle0 && (job_kind == JOB_REG) && job_write && reg_csr && (job_addr[3:2] == 2'd3)
+                      && job_wstrb[0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      credit_hold <= 1'b0;
+    end else if (hold_write) begin
+      credit_hold <= job_wdata[0];
+    end
+  end
+
   // Memory ports
   logic read_state;
   logic read_desc;
