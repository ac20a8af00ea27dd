--- a/rtl/lpm_maint.sv
+++ b/rtl/lpm_maint.sv
@@ -28,6 +28,7 @@
   input  logic                 lkp_err_event,
   input  logic [2:0]           lkp_err_mem,
   input  logic [11:0]          lkp_err_addr,
+  input  logic [7:0]           lkp_err_tag,
   input  logic                 upd_err_event,
   input  logic [2:0]           upd_err_mem,
   input  logic [11:0]          upd_err_addr,
@@ -84,6 +85,8 @@
   logic           count_clk;
   logic [2:0]     log_mem;
   logic [11:0]    log_addr;
+  logic [7:0]     log_tag;
+  logic           log_update;
   logic [15:0]    error_count;
   logic           log_valid;
   logic           log_more;
@@ -225,7 +228,7 @@
   always_comb begin
     case (command_register)
       REGISTER_STAGE: response = stage_rdata;
-      REGISTER_ERRLOG: response = {log_valid, log_more, 11'd0, log_mem, 4'd0, log_addr};
+      REGISTER_ERRLOG: response = {log_valid, log_more, 2'd0, log_tag, log_update, log_mem, 4'd0, log_addr};
       REGISTER_ERRCOUNT: response = {16'd0, error_count};
       default: response = 32'd0;
     endcase
@@ -269,12 +272,18 @@
     if (rst | !log_first) begin
       log_mem <= 3'd0;
       log_addr <= 12'd0;
+      log_tag <= 8'd0;
+      log_update <= 1'b0;
     end else if (lkp_err_event) begin
       log_mem <= lkp_err_mem;
       log_addr <= lkp_err_addr;
+      log_tag <= lkp_err_tag;
+      log_update <= 1'b0;
     end else begin
       log_mem <= upd_err_mem;
       log_addr <= upd_err_addr;
+      log_tag <= 8'd0;
+      log_update <= 1'b1;
     end
   end
 
--- a/rtl/lpm_result_stage.sv
+++ b/rtl/lpm_result_stage.sv
@@ -39,6 +39,7 @@
   output logic            lkp_err_event,
   output logic [2:0]      lkp_err_mem,
   output logic [11:0]     lkp_err_addr,
+  output logic [7:0]      lkp_err_tag,
 
   output logic            res_valid,
   output logic [7:0]      res_tag,
@@ -161,6 +162,7 @@
     res_error <= final_pass & error;
     res_redirected <= final_pass & decode_pass.second;
     lkp_err_event <= final_pass & error;
+    lkp_err_tag <= decode_pass.tag & {8{final_pass}};
     if (rst) begin
       res_valid <= 1'b0;
       res_tag <= '0;
@@ -169,6 +171,7 @@
       res_error <= 1'b0;
       res_redirected <= 1'b0;
       lkp_err_event <= 1'b0;
+      lkp_err_tag <= '0;
     end
   end
 
--- a/rtl/lpm_slice.sv
+++ b/rtl/lpm_slice.sv
@@ -95,6 +95,7 @@
   logic                   lkp_err_event;
   logic [2:0]             lkp_err_mem;
   logic [11:0]            lkp_err_addr;
+  logic [7:0]             lkp_err_tag;
 
   logic                   redirect_next;
   logic [9:0]             redirect_vrf;
@@ -212,6 +213,7 @@
     .lkp_err_event      (lkp_err_event),
     .lkp_err_mem        (lkp_err_mem),
     .lkp_err_addr       (lkp_err_addr),
+    .lkp_err_tag        (lkp_err_tag),
     .upd_err_event      (upd_err_event),
     .upd_err_mem        (upd_err_mem),
     .upd_err_addr       (upd_err_addr),
@@ -423,6 +425,7 @@
     .lkp_err_event  (lkp_err_event),
     .lkp_err_mem    (lkp_err_mem),
     .lkp_err_addr   (lkp_err_addr),
+    .lkp_err_tag    (lkp_err_tag),
     .res_valid      (res_valid),
     .res_tag        (res_tag),
     .res_next_hop   (res_next_hop),
