--- a/rtl/bankrow_bank.sv
+++ b/rtl/bankrow_bank.sv
@@ -39,6 +39,7 @@
   logic [7:0]       write_strobe_s6;
   logic             write_active;
   logic [63:0]      written_data_s7;
+  logic [7:0]       written_strobe_s7;
 
   // ==========================================================================
   // Address generation
@@ -101,16 +102,16 @@
   // ==========================================================================
 
   // A read that reaches the macro at the edge of a write to its address gets
-  // the old word (read-first), so the written word is held one more cycle and
-  // replaces the macro output. A partial strobe still forwards the whole word.
+  // the old word (read-first), so the written word and its strobes are held
+  // one more cycle and the strobed bytes replace those of the macro output.
   bankrow_stage #(
-    .WIDTH (64)
+    .WIDTH (72)
   ) u_written_s7 (
     .clk      (clk),
     .scan_en  (scan_en),
     .enable   (write_active),
-    .data_in  (write_data_s6),
-    .data_out (written_data_s7)
+    .data_in  ({write_strobe_s6, write_data_s6}),
+    .data_out ({written_strobe_s7, written_data_s7})
   );
 
   // ==========================================================================
@@ -120,6 +121,7 @@
   for (genvar p = 0; p < 2; p++) begin : g_port
     logic [6:0]  address_s3;
     logic [63:0] macro_data;
+    logic [63:0] merged_data;
 
     // Read address register
     bankrow_stage #(
@@ -150,6 +152,11 @@
       bypass_hit_s4[p] <= write_active & (address_s3 == write_address_s6);
     end
 
+    // Bypass merge
+    for (genvar b = 0; b < 8; b++) begin : g_byte
+      assign merged_data[8*b +: 8] = (bypass_hit_s4[p] & written_strobe_s7[b]) ? written_data_s7[8*b +: 8] : macro_data[8*b +: 8];
+    end
+
     // Read data register
     bankrow_stage #(
       .WIDTH (64)
@@ -157,7 +164,7 @@
       .clk      (clk),
       .scan_en  (scan_en),
       .enable   (read_sampled_s4[p]),
-      .data_in  (bypass_hit_s4[p] ? written_data_s7 : macro_data),
+      .data_in  (merged_data),
       .data_out (read_data_s5[p])
     );
   end
