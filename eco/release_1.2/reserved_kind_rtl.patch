--- a/rtl/lpm_pkg.sv
+++ b/rtl/lpm_pkg.sv
@@ -15,6 +15,7 @@
   // result kinds
   localparam logic [1:0] KIND_NEXT_HOP = 2'd1;
   localparam logic [1:0] KIND_LEAK = 2'd2;
+  localparam logic [1:0] KIND_RESERVED = 2'd3;  // refused from release 1.2
 
   typedef struct packed {
     logic [1:0]  op;
--- a/rtl/lpm_result_stage.sv
+++ b/rtl/lpm_result_stage.sv
@@ -74,6 +74,7 @@
   logic         decode_redirect;
   logic [18:0]  half;
   logic         half_error;
+  logic         half_bad;
   logic         final_pass;
   logic         error;
   logic         next_hop;
@@ -146,8 +147,10 @@
   // decode
   assign half = decode_half ? word_q[37:19] : word_q[18:0];
   assign half_error = ^half;
+  // a selected half of the reserved kind is reported as a parity error of its word
+  assign half_bad = half_error | (half[17:16] == KIND_RESERVED);
   assign final_pass = decode_pass.valid & !decode_redirect;
-  assign error = decode_pass.error | (decode_route & half_error);
+  assign error = decode_pass.error | (decode_route & half_bad);
   assign next_hop = decode_route & (half[17:16] == KIND_NEXT_HOP) & !error;
 
   assign redirect_vrf = half[9:0];
--- a/rtl/lpm_update.sv
+++ b/rtl/lpm_update.sv
@@ -248,6 +248,8 @@
       upd_code = 3'd4;
     else if (upd_delete)
       upd_code = found ? 3'd0 : 3'd3;
+    else if (result_value[17:16] == KIND_RESERVED)
+      upd_code = 3'd6;
     else if (count == 4'd15)
       upd_code = 3'd1;
     else if (found)
