--- a/rtl/top/rsmp_control_regs.sv
+++ b/rtl/top/rsmp_control_regs.sv
@@ -52,9 +52,9 @@
   logic strobes_complete;
   logic register_write;
   logic config_write;
-  logic [2:0] status;
-  logic [2:0] status_set;
-  logic [2:0] status_clear;
+  logic [3:0] status;
+  logic [3:0] status_set;
+  logic [3:0] status_clear;
   logic [2:0][7:0] event_count;
   logic [2:0][7:0] event_count_next;
   logic config_gated_clk;
@@ -86,7 +86,7 @@
         done_rdata[11:0] = swath_lines;
       end
       if (is_status) begin
-        done_rdata[2:0] = status;
+        done_rdata[3:0] = status;
       end
       if (is_coef_tile) begin
         done_rdata[1:0] = coef_tile;
@@ -129,8 +129,8 @@
   end
 
   // sticky status, a set wins over a clear in the same cycle
-  assign status_set = {ofs_frame_error, ref_frame_error, spread_clamped};
-  assign status_clear = (register_write && is_status && request_wstrb[0]) ? request_wdata[2:0] : 3'b000;
+  assign status_set = {request_done && done_error, ofs_frame_error, ref_frame_error, spread_clamped};
+  assign status_clear = (register_write && is_status && request_wstrb[0]) ? request_wdata[3:0] : 4'b0000;
 
   rsmp_clock_gate u_status_gate (
     .clk         (clk),
