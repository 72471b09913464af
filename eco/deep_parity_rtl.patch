--- a/rtl/deep/xmisr_store.sv
+++ b/rtl/deep/xmisr_store.sv
@@ -25,7 +25,8 @@
   output logic             row_final,
   output logic             row_log_point,
   output logic             row_run_last,
-  output logic [K:0]       row_data
+  output logic [K:0]       row_data,
+  output logic             parity_error
 );
 
   localparam int SLOT_WORDS  = ROWS / MACROS;
@@ -328,14 +329,14 @@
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
@@ -359,14 +360,12 @@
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
@@ -444,16 +443,48 @@
   assign row_log_point = captured.log_point && captured.final_row;
   assign row_run_last  = captured.run_last && captured.final_row;
 
+  logic row_parity;
+
   always_comb begin
     case (captured.macro)
-      2'd1:    row_data = read_capture[1];
-      2'd2:    row_data = read_capture[2];
-      2'd3:    row_data = read_capture[3];
-      default: row_data = read_capture[0];
+      2'd1: begin
+        row_data   = read_capture[1];
+        row_parity = read_parity[1];
+      end
+      2'd2: begin
+        row_data   = read_capture[2];
+        row_parity = read_parity[2];
+      end
+      2'd3: begin
+        row_data   = read_capture[3];
+        row_parity = read_parity[3];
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
 
