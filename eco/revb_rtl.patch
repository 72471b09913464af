--- a/rtl/hollyhock_xmisr.sv
+++ b/rtl/hollyhock_xmisr.sv
@@ -164,6 +164,7 @@
   logic                    log_read;
   logic [7:0]              log_read_address;
   logic                    log_read_valid;
+  logic                    log_read_unwritten;
   logic [31:0]             log_read_data;
 
   xmisr_run_ctrl u_run_ctrl (
@@ -191,6 +192,7 @@
     .log_read         (log_read),
     .log_read_address (log_read_address),
     .log_read_valid   (log_read_valid),
+    .log_read_unwritten (log_read_unwritten),
     .log_read_data    (log_read_data),
     .result_done      (result_done),
     .result_pass      (result_pass),
@@ -210,6 +212,7 @@
     .read         (log_read),
     .read_address (log_read_address),
     .read_valid   (log_read_valid),
+    .read_unwritten (log_read_unwritten),
     .read_data    (log_read_data)
   );
 
--- a/rtl/xmisr_log.sv
+++ b/rtl/xmisr_log.sv
@@ -23,6 +23,7 @@
   input  logic                     read,
   input  logic [7:0]               read_address,
   output logic                     read_valid,
+  output logic                     read_unwritten,
   output logic [31:0]              read_data
 );
 
@@ -156,4 +157,20 @@
     end
   end
 
+  // A word whose interval is not yet counted is reported with its answer.
+  // The count is taken in the cycle after the read goes to the macro, when
+  // it holds exactly the entries written ahead of the read. An entry taken
+  // later is written after the read, so it must not count for it.
+  logic read_uncounted;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_uncounted <= 1'b0;
+    end else if (read_in_macro) begin
+      read_uncounted <= ({1'b0, read_word[7:2]} >= log_count);
+    end
+  end
+
+  assign read_unwritten = read_valid & read_uncounted;
+
 endmodule
--- a/rtl/xmisr_run_ctrl.sv
+++ b/rtl/xmisr_run_ctrl.sv
@@ -37,6 +37,7 @@
   output logic                     log_read,
   output logic [7:0]               log_read_address,
   input  logic                     log_read_valid,
+  input  logic                     log_read_unwritten,
   input  logic [31:0]              log_read_data,
 
   // Result outputs
@@ -168,7 +169,7 @@
   end
 
   assign response_valid = (request_valid & ~log_request) | (log_waiting & log_read_valid);
-  assign response_error = start_request & ~start_accept;
+  assign response_error = (start_request & ~start_accept) | (log_waiting & log_read_unwritten);
   assign response_data  = log_waiting ? log_read_data : register_word;
 
 endmodule
