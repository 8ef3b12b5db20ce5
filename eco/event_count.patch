--- a/rtl/top/rsmp_axi_slave.sv
+++ b/rtl/top/rsmp_axi_slave.sv
@@ -1,6 +1,7 @@
 module rsmp_axi_slave #(
   parameter int ADDRESS_BITS = 10,
-  parameter int DATA_BITS = 12
+  parameter int DATA_BITS = 12,
+  parameter int READ_BITS = 12
 ) (
   input  logic cfg_clk,
   input  logic bus_rst_n,
@@ -36,7 +37,7 @@
   output logic [DATA_BITS-1:0] issue_wdata,
   output logic [1:0] issue_wstrb,
   input  logic acknowledged,
-  input  logic [DATA_BITS-1:0] response_rdata,
+  input  logic [READ_BITS-1:0] response_rdata,
   input  logic response_error
 );
 
@@ -50,7 +51,7 @@
   logic finish_write;
   logic finish_error;
   logic slave_error;
-  logic [DATA_BITS-1:0] read_data;
+  logic [READ_BITS-1:0] read_data;
   logic response_gated_clk;
 
   assign link_open = core_rst_bus_n && !link_clear;
@@ -114,6 +115,6 @@
 
   assign cfg_bresp = {slave_error, 1'b0};
   assign cfg_rresp = {slave_error, 1'b0};
-  assign cfg_rdata = {{(32 - DATA_BITS){1'b0}}, read_data};
+  assign cfg_rdata = {{(32 - READ_BITS){1'b0}}, read_data};
 
 endmodule
--- a/rtl/top/rsmp_control_regs.sv
+++ b/rtl/top/rsmp_control_regs.sv
@@ -2,7 +2,8 @@
   import rsmp_pkg::*;
 #(
   parameter int ADDRESS_BITS = 10,
-  parameter int DATA_BITS = 12
+  parameter int DATA_BITS = 12,
+  parameter int READ_BITS = 24
 ) (
   input  logic clk,
   input  logic rst_n,
@@ -15,7 +16,7 @@
   input  logic [DATA_BITS-1:0] request_wdata,
   input  logic [1:0] request_wstrb,
   output logic request_done,
-  output logic [DATA_BITS-1:0] done_rdata,
+  output logic [READ_BITS-1:0] done_rdata,
   output logic done_error,
 
   // status pulses
@@ -39,11 +40,13 @@
   localparam logic [ADDRESS_BITS-1:0] STATUS_WORD = 'h001;
   localparam logic [ADDRESS_BITS-1:0] COEF_TILE_WORD = 'h002;
   localparam logic [ADDRESS_BITS-1:0] PARAMETERS_WORD = 'h003;
+  localparam logic [ADDRESS_BITS-1:0] EVENT_COUNT_WORD = 'h006;
 
   logic is_swath_lines;
   logic is_status;
   logic is_coef_tile;
   logic is_parameters;
+  logic is_event_count;
   logic is_coef;
   logic mapped;
   logic strobes_complete;
@@ -52,6 +55,8 @@
   logic [2:0] status;
   logic [2:0] status_set;
   logic [2:0] status_clear;
+  logic [2:0][7:0] event_count;
+  logic [2:0][7:0] event_count_next;
   logic config_gated_clk;
   logic status_gated_clk;
 
@@ -60,8 +65,9 @@
   assign is_status = request_address == STATUS_WORD;
   assign is_coef_tile = request_address == COEF_TILE_WORD;
   assign is_parameters = request_address == PARAMETERS_WORD;
+  assign is_event_count = request_address == EVENT_COUNT_WORD;
   assign is_coef = request_address[ADDRESS_BITS-1:8] == 'h1;
-  assign mapped = is_swath_lines || is_status || is_coef_tile || is_parameters || is_coef;
+  assign mapped = is_swath_lines || is_status || is_coef_tile || is_parameters || is_event_count || is_coef;
   assign strobes_complete = &request_wstrb;
 
   assign register_write = request_valid && request_write;
@@ -88,6 +94,9 @@
       if (is_parameters) begin
         done_rdata[3:0] = 4'(HTAPS);
       end
+      if (is_event_count) begin
+        done_rdata[23:0] = event_count;
+      end
       if (is_coef) begin
         done_rdata[COEF_WIDTH-1:0] = coef_read_data;
       end
@@ -138,4 +147,22 @@
     end
   end
 
+  // event counts, cleared with their status bit and saturating at 255
+  always_comb begin
+    for (int i = 0; i < 3; i++) begin
+      event_count_next[i] = status_clear[i] ? 8'd0 : event_count[i];
+      if (status_set[i] && event_count_next[i] != 8'hff) begin
+        event_count_next[i] = event_count_next[i] + 8'd1;
+      end
+    end
+  end
+
+  always_ff @(posedge status_gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      event_count <= '0;
+    end else begin
+      event_count <= event_count_next;
+    end
+  end
+
 endmodule
--- a/rtl/top/rsmp_regif.sv
+++ b/rtl/top/rsmp_regif.sv
@@ -46,6 +46,7 @@
 
   localparam int ADDRESS_BITS = 10;
   localparam int DATA_BITS = 12;
+  localparam int READ_BITS = 24;
 
   logic issue;
   logic issue_write;
@@ -53,7 +54,7 @@
   logic [DATA_BITS-1:0] issue_wdata;
   logic [1:0] issue_wstrb;
   logic acknowledged;
-  logic [DATA_BITS-1:0] response_rdata;
+  logic [READ_BITS-1:0] response_rdata;
   logic response_error;
 
   logic request_valid;
@@ -62,7 +63,7 @@
   logic [DATA_BITS-1:0] request_wdata;
   logic [1:0] request_wstrb;
   logic request_done;
-  logic [DATA_BITS-1:0] done_rdata;
+  logic [READ_BITS-1:0] done_rdata;
   logic done_error;
 
   logic [1:0] coef_tile;
@@ -74,7 +75,8 @@
 
   rsmp_axi_slave #(
     .ADDRESS_BITS (ADDRESS_BITS),
-    .DATA_BITS    (DATA_BITS)
+    .DATA_BITS    (DATA_BITS),
+    .READ_BITS    (READ_BITS)
   ) u_axi_slave (
     .cfg_clk        (cfg_clk),
     .bus_rst_n      (bus_rst_n),
@@ -110,7 +112,8 @@
 
   rsmp_request_crossing #(
     .ADDRESS_BITS (ADDRESS_BITS),
-    .DATA_BITS    (DATA_BITS)
+    .DATA_BITS    (DATA_BITS),
+    .READ_BITS    (READ_BITS)
   ) u_request_crossing (
     .link_clear      (link_clear),
     .scan_en         (scan_en),
@@ -139,7 +142,8 @@
 
   rsmp_control_regs #(
     .ADDRESS_BITS (ADDRESS_BITS),
-    .DATA_BITS    (DATA_BITS)
+    .DATA_BITS    (DATA_BITS),
+    .READ_BITS    (READ_BITS)
   ) u_control_regs (
     .clk              (clk),
     .rst_n            (core_rst_n),
--- a/rtl/top/rsmp_request_crossing.sv
+++ b/rtl/top/rsmp_request_crossing.sv
@@ -1,6 +1,7 @@
 module rsmp_request_crossing #(
   parameter int ADDRESS_BITS = 10,
-  parameter int DATA_BITS = 12
+  parameter int DATA_BITS = 12,
+  parameter int READ_BITS = 12
 ) (
   input  logic link_clear,
   input  logic scan_en,
@@ -14,7 +15,7 @@
   input  logic [DATA_BITS-1:0] issue_wdata,
   input  logic [1:0] issue_wstrb,
   output logic acknowledged,
-  output logic [DATA_BITS-1:0] response_rdata,
+  output logic [READ_BITS-1:0] response_rdata,
   output logic response_error,
 
   // clk side
@@ -27,7 +28,7 @@
   output logic [DATA_BITS-1:0] request_wdata,
   output logic [1:0] request_wstrb,
   input  logic request_done,
-  input  logic [DATA_BITS-1:0] done_rdata,
+  input  logic [READ_BITS-1:0] done_rdata,
   input  logic done_error
 );
 
