diff -ruN a/rtl/hollyhock_xmisr.sv b/rtl/hollyhock_xmisr.sv
--- a/rtl/hollyhock_xmisr.sv
+++ b/rtl/hollyhock_xmisr.sv
@@ -155,6 +155,7 @@
   logic [SLICES-1:0][31:0] accumulator;
   logic [SLICES-1:0]       finished;
   logic [SLICES-1:0]       x_overflow;
+  logic [SLICES-1:0]       parity_error;
   logic [SLICES-1:0]       log_valid;
   logic [SLICES-1:0][31:0] log_entry;
   logic [SLICES-1:0]       log_taken;
@@ -184,6 +185,7 @@
     .accumulator      (accumulator),
     .finished         (finished),
     .x_overflow       (x_overflow),
+    .parity_error     (parity_error),
     .log_valid        (log_valid),
     .log_idle         (log_idle),
     .log_full         (log_full),
@@ -266,7 +268,8 @@
       .log_entry        (log_entry[slice]),
       .log_taken        (log_taken[slice]),
       .finished         (finished[slice]),
-      .x_overflow       (x_overflow[slice])
+      .x_overflow       (x_overflow[slice]),
+      .parity_error     (parity_error[slice])
     );
   end
 
diff -ruN a/rtl/xmisr_run_ctrl.sv b/rtl/xmisr_run_ctrl.sv
--- a/rtl/xmisr_run_ctrl.sv
+++ b/rtl/xmisr_run_ctrl.sv
@@ -28,6 +28,7 @@
   input  logic [SLICES-1:0][31:0]  accumulator,
   input  logic [SLICES-1:0]        finished,
   input  logic [SLICES-1:0]        x_overflow,
+  input  logic [SLICES-1:0]        parity_error,
   input  logic [SLICES-1:0]        log_valid,
 
   // Interval log
@@ -129,8 +130,8 @@
       result_fail <= 1'b0;
     end else if (run_end) begin
       result_done <= 1'b1;
-      result_pass <= all_match & ~(|x_overflow);
-      result_fail <= ~all_match | (|x_overflow);
+      result_pass <= all_match & ~(|x_overflow) & ~(|parity_error);
+      result_fail <= ~all_match | (|x_overflow) | (|parity_error);
     end
   end
 
@@ -142,7 +143,7 @@
   logic [31:0] status_word;
   logic [31:0] register_word;
 
-  assign status_word = {9'd0, log_count, 3'd0, log_full, 4'd0, x_overflow, result_fail, result_pass, result_done, run_active};
+  assign status_word = {9'd0, log_count, 3'd0, log_full, parity_error, x_overflow, result_fail, result_pass, result_done, run_active};
 
   always_comb begin
     register_word = 32'h0;
diff -ruN a/rtl/xmisr_slice.sv b/rtl/xmisr_slice.sv
--- a/rtl/xmisr_slice.sv
+++ b/rtl/xmisr_slice.sv
@@ -24,7 +24,8 @@
   output logic [31:0] log_entry,
   input  logic        log_taken,
   output logic        finished,
-  output logic        x_overflow
+  output logic        x_overflow,
+  output logic        parity_error
 );
 
   // Front end to planes and store
@@ -128,7 +129,8 @@
     .row_final       (row_final),
     .row_log_point   (row_log_point),
     .row_run_last    (row_run_last),
-    .row_data        (row_data)
+    .row_data        (row_data),
+    .parity_error    (parity_error)
   );
 
   xmisr_elim u_elim (
diff -ruN a/rtl/xmisr_store.sv b/rtl/xmisr_store.sv
--- a/rtl/xmisr_store.sv
+++ b/rtl/xmisr_store.sv
@@ -25,7 +25,8 @@
   output logic             row_final,
   output logic             row_log_point,
   output logic             row_run_last,
-  output logic [K:0]       row_data
+  output logic [K:0]       row_data,
+  output logic             parity_error
 );
 
   localparam int SLOT_WORDS  = ROWS / MACROS;
@@ -326,14 +327,14 @@
   logic [MACROS-1:0]        write_parity;
   logic [MACROS-1:0][31:0]  read_data;
   logic [MACROS-1:0][K:0]   read_capture;
-  // Read by nothing until the parity revision, so kept by attribute
-  (* keep *) logic [MACROS-1:0] read_parity;
+  logic [MACROS-1:0]        read_parity;
 
   for (genvar m = 0; m < MACROS; m++) begin : g_macro
 
-    logic drain0_on;
-    logic drain1_on;
-    logic elim_on;
+    logic       drain0_on;
+    logic       drain1_on;
+    logic       elim_on;
+    logic [K:0] write_row;
 
     assign drain0_on = drain_use[0] && (drain_at[0].macro == 2'(m));
     assign drain1_on = drain_use[1] && (drain_at[1].macro == 2'(m));
@@ -357,14 +358,12 @@
       end else begin
         macro_address[m] <= elim_at.word;
       end
-      if (drain0_on) begin
-        macro_data[m] <= drain_data[0];
-      end else begin
-        macro_data[m] <= drain_data[1];
-      end
-      write_parity[m] <= 1'b0;
+      macro_data[m] <= write_row;
     end
 
+    assign write_row       = drain0_on ? drain_data[0] : drain_data[1];
+    assign write_parity[m] = ^macro_data[m];
+
     xmisr_sram_256x32 u_macro (
       .clk        (clk),
       .enable     (macro_enable[m]),
@@ -442,15 +441,44 @@
   assign row_log_point = captured.log_point && captured.final_row;
   assign row_run_last  = captured.run_last && captured.final_row;
 
+  logic row_parity;
+
   always_comb begin
     case (captured.macro)
-      2'd1:    row_data = read_capture[1];
-      2'd2:    row_data = read_capture[2];
-      default: row_data = read_capture[0];
+      2'd1: begin
+        row_data   = read_capture[1];
+        row_parity = read_parity[1];
+      end
+      2'd2: begin
+        row_data   = read_capture[2];
+        row_parity = read_parity[2];
+      end
+      default: begin
+        row_data   = read_capture[0];
+        row_parity = read_parity[0];
+      end
     endcase
   end
 
   // --------------------------------------------------------------------------
+  // Parity check
+  // --------------------------------------------------------------------------
+
+  logic parity_mismatch;
+
+  assign parity_mismatch = captured.valid && (^{row_parity, row_data});
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      parity_error <= 1'b0;
+    end else if (run_start) begin
+      parity_error <= 1'b0;
+    end else if (parity_mismatch) begin
+      parity_error <= 1'b1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Checks
   // --------------------------------------------------------------------------
 
