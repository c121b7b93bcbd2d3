--- a/rtl/ipe_pkg.sv
+++ b/rtl/ipe_pkg.sv
@@ -36,7 +36,7 @@
   localparam int MAX_COUNT = 256;
 
   // register map
-  localparam logic [31:0] ID_VALUE = 32'h1FE0_0002;
+  localparam logic [31:0] ID_VALUE = 32'h1FE0_0003;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CONFIG = 12'h004;
   localparam logic [11:0] ADDR_RUN_BASE = 12'h100;
--- a/rtl/ipe_result_out.sv
+++ b/rtl/ipe_result_out.sv
@@ -16,6 +16,10 @@
 
   logic                valid_q;
   logic [FIELDS_W-1:0] fields_q;
+  logic [7:0]          mask_in;
+  logic [2:0]          run_in;
+  logic                older_next;
+  logic                older_q;
 
   assign take = valid_q & result_ready;
   assign in_ready = ~valid_q | result_ready;
@@ -28,14 +32,20 @@
     end
   end
 
+  // a positive run older than the selected one
+  assign mask_in = in_fields[36:29];
+  assign run_in = in_fields[26:24];
+  assign older_next = |(mask_in >> run_in >> 1);
+
   always_ff @(posedge clk) begin
     if (in_valid && in_ready) begin
       fields_q <= in_fields;
+      older_q <= older_next;
     end
   end
 
   // result word with its reserved bits at zero
   assign result_valid = valid_q;
-  assign result_data = {14'd0, fields_q[46:29], 3'd0, fields_q[28:0]};
+  assign result_data = {14'd0, fields_q[46:29], 2'd0, older_q, fields_q[28:0]};
 
 endmodule
