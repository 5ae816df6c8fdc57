diff -ru a/rtl/mealhada_spmv.sv b/rtl/mealhada_spmv.sv
--- a/rtl/mealhada_spmv.sv
+++ b/rtl/mealhada_spmv.sv
@@ -243,6 +243,7 @@
 
   // permutation and drain
   logic ev_duplicate;
+  logic ev_nonfinite;
 
   spmv_permute #(
     .LANES(LANES)
@@ -264,7 +265,8 @@
     .m_res_tvalid(m_res_tvalid),
     .m_res_tlast(m_res_tlast),
     .m_res_tready(m_res_tready),
-    .ev_duplicate(ev_duplicate)
+    .ev_duplicate(ev_duplicate),
+    .ev_nonfinite(ev_nonfinite)
   );
 
   spmv_ctrl u_ctrl (
@@ -302,6 +304,7 @@
   logic        round_offset_range;
   logic        round_duplicate;
   logic        round_x_format;
+  logic        round_nonfinite;
   logic [31:0] round_stalls;
   logic        round_started;
 
@@ -326,6 +329,7 @@
     .round_offset_range(round_offset_range),
     .round_duplicate(round_duplicate),
     .round_x_format(round_x_format),
+    .round_nonfinite(round_nonfinite),
     .round_stalls(round_stalls),
     .round_started(round_started)
   );
@@ -341,6 +345,7 @@
     .ev_offset_range(ev_offset_range),
     .ev_duplicate(ev_duplicate),
     .ev_x_format(ev_x_format),
+    .ev_nonfinite(ev_nonfinite),
     .ev_stall(ev_stall),
     .pclk(pclk),
     .prst(prst),
@@ -354,6 +359,7 @@
     .round_offset_range(round_offset_range),
     .round_duplicate(round_duplicate),
     .round_x_format(round_x_format),
+    .round_nonfinite(round_nonfinite),
     .round_stalls(round_stalls),
     .round_started(round_started)
   );
diff -ru a/rtl/spmv_apb.sv b/rtl/spmv_apb.sv
--- a/rtl/spmv_apb.sv
+++ b/rtl/spmv_apb.sv
@@ -23,6 +23,7 @@
   input  logic        round_offset_range,
   input  logic        round_duplicate,
   input  logic        round_x_format,
+  input  logic        round_nonfinite,
   input  logic [31:0] round_stalls,
   input  logic        round_started
 );
@@ -98,12 +99,12 @@
   end
 
   // STATUS error bits, write 1 to clear; an event arriving with the clear stays set
-  logic [5:1] status_errors;
-  logic [5:1] round_errors;
-  logic [5:1] status_clear;
+  logic [6:1] status_errors;
+  logic [6:1] round_errors;
+  logic [6:1] status_clear;
 
-  assign round_errors = {round_x_format, round_duplicate, round_offset_range, round_format, round_reset_seen} & {5{round_done}};
-  assign status_clear = s_apb_pwdata[5:1] & {5{write_status}};
+  assign round_errors = {round_nonfinite, round_x_format, round_duplicate, round_offset_range, round_format, round_reset_seen} & {6{round_done}};
+  assign status_clear = s_apb_pwdata[6:1] & {6{write_status}};
 
   always_ff @(posedge gclk) begin
     if (prst)
@@ -165,7 +166,7 @@
     case (s_apb_paddr)
       ADDR_CTRL:        s_apb_prdata = {31'd0, reg_run};
       ADDR_WINDOW_ROWS: s_apb_prdata = {23'd0, reg_window_rows};
-      ADDR_STATUS:      s_apb_prdata = {26'd0, status_errors, busy};
+      ADDR_STATUS:      s_apb_prdata = {25'd0, status_errors, busy};
       ADDR_STALLS:      s_apb_prdata = stalls;
       default:          s_apb_prdata = 32'd0;
     endcase
diff -ru a/rtl/spmv_cdc.sv b/rtl/spmv_cdc.sv
--- a/rtl/spmv_cdc.sv
+++ b/rtl/spmv_cdc.sv
@@ -18,6 +18,7 @@
   input  logic        ev_offset_range,
   input  logic        ev_duplicate,
   input  logic        ev_x_format,
+  input  logic        ev_nonfinite,
   input  logic        ev_stall,
   input  logic        pclk,
   input  logic        prst,
@@ -31,6 +32,7 @@
   output logic        round_offset_range,
   output logic        round_duplicate,
   output logic        round_x_format,
+  output logic        round_nonfinite,
   output logic [31:0] round_stalls,
   output logic        round_started
 );
@@ -82,6 +84,7 @@
   logic        pending_offset_range;
   logic        pending_duplicate;
   logic        pending_x_format;
+  logic        pending_nonfinite;
   logic [31:0] pending_stalls;
 
   // A reset of clk alone leaves reset_seen set, so the next round reports it.
@@ -92,17 +95,20 @@
       pending_offset_range <= 1'b0;
       pending_duplicate <= 1'b0;
       pending_x_format <= 1'b0;
+      pending_nonfinite <= 1'b0;
     end else if (answer) begin
       pending_reset_seen <= 1'b0;
       pending_format <= ev_format;
       pending_offset_range <= ev_offset_range;
       pending_duplicate <= ev_duplicate;
       pending_x_format <= ev_x_format;
+      pending_nonfinite <= ev_nonfinite;
     end else begin
       pending_format <= pending_format || ev_format;
       pending_offset_range <= pending_offset_range || ev_offset_range;
       pending_duplicate <= pending_duplicate || ev_duplicate;
       pending_x_format <= pending_x_format || ev_x_format;
+      pending_nonfinite <= pending_nonfinite || ev_nonfinite;
     end
   end
 
@@ -122,6 +128,7 @@
   logic        payload_offset_range;
   logic        payload_duplicate;
   logic        payload_x_format;
+  logic        payload_nonfinite;
   logic [31:0] payload_stalls;
 
   always_ff @(posedge clk) begin
@@ -132,6 +139,7 @@
       payload_offset_range <= pending_offset_range;
       payload_duplicate <= pending_duplicate;
       payload_x_format <= pending_x_format;
+      payload_nonfinite <= pending_nonfinite;
       payload_stalls <= pending_stalls;
     end
   end
@@ -169,6 +177,7 @@
   assign round_offset_range = payload_offset_range;
   assign round_duplicate = payload_duplicate;
   assign round_x_format = payload_x_format;
+  assign round_nonfinite = payload_nonfinite;
   assign round_stalls = payload_stalls;
 
 endmodule
diff -ru a/rtl/spmv_permute.sv b/rtl/spmv_permute.sv
--- a/rtl/spmv_permute.sv
+++ b/rtl/spmv_permute.sv
@@ -1,7 +1,8 @@
 // Permutation unit: pops one lane result per cycle in round-robin order and writes it one cycle later
 // into the result buffer of the window being computed, at the row's original index, setting the row's
 // written flag. The drain reads a full buffer in row order and sends each row on m_res two cycles after
-// its read, +0.0 where the flag is clear. A one-entry skid register behind the output register lets the
+// its read, +0.0 where the flag is clear. Each result presented with an exponent field of all ones
+// raises the non-finite event one cycle later. A one-entry skid register behind the output register lets the
 // reads pause under backpressure without losing the result that is already out of the SRAM.
 module spmv_permute #(
   parameter int LANES = 8
@@ -23,7 +24,8 @@
   output logic                   m_res_tvalid,
   output logic                   m_res_tlast,
   input  logic                   m_res_tready,
-  output logic                   ev_duplicate
+  output logic                   ev_duplicate,
+  output logic                   ev_nonfinite
 );
 
   localparam int POINTER_BITS = $clog2(LANES);
@@ -249,6 +251,18 @@
 
   assign m_res_tvalid = output_valid && !rst;
 
+  // Non-finite check: the result in the output register while it is presented on m_res, with an
+  // exponent field of all ones (an infinity or a NaN). Only registered drain values feed it, so no
+  // port, SRAM output or lane path gains logic. A presented result stays on m_res until it is taken,
+  // so the event repeats while the consumer holds m_res_tready low, which STATUS reads as one.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ev_nonfinite <= 1'b0;
+    end else begin
+      ev_nonfinite <= output_valid && m_res_tdata[30:23] == 8'hFF;
+    end
+  end
+
   // Results read from a buffer but not yet taken by the consumer keep the engine active
   assign results_pending = data_valid || skid_valid || output_valid;
 
