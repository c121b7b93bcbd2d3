diff -ruN a/rtl/ipe_axi_slave.sv b/rtl/ipe_axi_slave.sv
--- a/rtl/ipe_axi_slave.sv
+++ b/rtl/ipe_axi_slave.sv
@@ -38,6 +38,7 @@
   // run-bound write to the core
   output logic                  write_request,
   input  logic                  write_ack,
+  input  logic                  write_error,
   output logic [4:0]            write_index,
   output logic [CFG_DATA_W-1:0] write_fields,
   output logic [3:0]            write_strobe,
@@ -147,7 +148,7 @@
           if (write_ack) begin
             request_q <= 1'b0;
             bvalid_q <= 1'b1;
-            berror_q <= 1'b0;
+            berror_q <= write_error;
             state_q <= WRITE_RESPONSE;
           end
         end
diff -ruN a/rtl/ipe_pkg.sv b/rtl/ipe_pkg.sv
--- a/rtl/ipe_pkg.sv
+++ b/rtl/ipe_pkg.sv
@@ -36,7 +36,7 @@
   localparam int MAX_COUNT = 256;
 
   // register map
-  localparam logic [31:0] ID_VALUE = 32'h1FE0_0001;
+  localparam logic [31:0] ID_VALUE = 32'h1FE0_0002;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CONFIG = 12'h004;
   localparam logic [11:0] ADDR_RUN_BASE = 12'h100;
diff -ruN a/rtl/ipe_run_bounds.sv b/rtl/ipe_run_bounds.sv
--- a/rtl/ipe_run_bounds.sv
+++ b/rtl/ipe_run_bounds.sv
@@ -14,6 +14,7 @@
   // write from the AXI4-Lite slave
   input  logic                  write_request,
   output logic                  write_ack,
+  output logic                  write_error,
   input  logic [4:0]            write_index,
   input  logic [CFG_DATA_W-1:0] write_fields,
   input  logic [3:0]            write_strobe,
@@ -48,7 +49,6 @@
   logic [CFG_DATA_W-1:0]            old_bounds;
   logic [FENCE_W-1:0]               merged_base;
   logic [COUNT_W-1:0]               merged_count;
-  logic                             over_limit;
   logic [SLICES-1:0]                slice_valid_q;
   logic [SLICES-1:0]                slice_ready_q;
   logic [PAIRS-1:0][RUN_W-1:0]      pair_addr_q;
@@ -69,7 +69,12 @@
   assign merged_base[9:8] = write_strobe[1] ? write_fields[9:8] : old_bounds[9:8];
   assign merged_count[7:0] = write_strobe[2] ? write_fields[17:10] : old_bounds[17:10];
   assign merged_count[8] = write_strobe[3] ? write_fields[18] : old_bounds[18];
-  assign over_limit = merged_count[8] & (merged_count[7:0] != 8'd0);
+
+  // Refuse a write whose merged count is over the limit. The check reads the
+  // merged value from cfg_data_q in the issue step, so that it adds no logic
+  // to the merge path. The refused value stays there until the next write,
+  // which holds the refusal for as long as the acknowledge is high.
+  assign write_error = cfg_data_q[CFG_DATA_W-1:FENCE_W] > COUNT_W'(MAX_COUNT);
 
   // write sequence
   always_ff @(posedge clk) begin
@@ -89,7 +94,7 @@
           state_q <= ISSUE;
         end
         ISSUE: begin
-          if (|(cfg_valid_q & slice_ready_q)) begin
+          if (write_error || |(cfg_valid_q & slice_ready_q)) begin
             cfg_valid_q <= '0;
             ack_q <= 1'b1;
             state_q <= DONE;
@@ -113,7 +118,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       bounds_q <= '0;
-    end else if (state_q == ISSUE) begin
+    end else if (state_q == ISSUE && !write_error) begin
       bounds_q[index_q] <= cfg_data_q;
     end
   end
@@ -121,7 +126,7 @@
   always_ff @(posedge clk) begin
     if (state_q == MERGE) begin
       index_q <= write_index;
-      cfg_data_q <= {over_limit ? COUNT_W'(MAX_COUNT) : merged_count, merged_base};
+      cfg_data_q <= {merged_count, merged_base};
     end
   end
 
@@ -135,7 +140,7 @@
         slice_valid_q[s] <= 1'b0;
         slice_ready_q[s] <= 1'b0;
       end else begin
-        slice_valid_q[s] <= cfg_valid_q[s];
+        slice_valid_q[s] <= cfg_valid_q[s] & ~write_error;
         slice_ready_q[s] <= cfg_ready[s];
       end
     end
diff -ruN a/rtl/ipe_top.sv b/rtl/ipe_top.sv
--- a/rtl/ipe_top.sv
+++ b/rtl/ipe_top.sv
@@ -332,6 +332,7 @@
   logic                                core_ready;
   logic                                write_request;
   logic                                write_ack;
+  logic                                write_error;
   logic [4:0]                          write_index;
   logic [CFG_DATA_W-1:0]               write_fields;
   logic [3:0]                          write_strobe;
@@ -346,6 +347,7 @@
     .core_ready    (core_ready),
     .write_request (write_request),
     .write_ack     (write_ack),
+    .write_error   (write_error),
     .write_index   (write_index),
     .write_fields  (write_fields),
     .write_strobe  (write_strobe),
@@ -379,6 +381,7 @@
     .s_axi_rresp   (s_axi_rresp),
     .write_request (write_request),
     .write_ack     (write_ack),
+    .write_error   (write_error),
     .write_index   (write_index),
     .write_fields  (write_fields),
     .write_strobe  (write_strobe),
