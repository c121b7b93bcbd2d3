diff -ruN a/tb/ipe_tb.sv b/tb/ipe_tb.sv
--- a/tb/ipe_tb.sv
+++ b/tb/ipe_tb.sv
@@ -17,6 +17,9 @@
   localparam int FILL_SEEN_FROM = -2;
   localparam int BOUNDS_USED_FROM = -1;
 
+  // largest RUN count that a write may leave; a write whose merged count is larger is refused
+  localparam int RUN_COUNT_MAX = 256;
+
   // worst result latency of the fence banks' round robin in the hot-bank workload phases
   localparam int LATENCY_160_FENCES = 71;
   localparam int LATENCY_238_FENCES = 86;
@@ -597,7 +600,9 @@
   int aw_core_rise_edge;
   int aw_axi_rise_edge;
   int ar_axi_rise_edge;
+  int ar_core_rise_edge;
   int b_handshakes;
+  logic [1:0] b_response_last;
   int r_handshakes;
   bit b_seen_valid;
 
@@ -711,10 +716,12 @@
       axi_busy = 1'b1;
       ar_axi_cycle = axi_cycle;
       ar_axi_rise_edge = axi_rise_edge;
+      ar_core_rise_edge = rst_n ? core_rise_axi_edge : 0;
     end
     if (s_axi_bvalid_seen === 1'b1 && s_axi_bready_seen) begin
       b_handshakes++;
       b_cycle_last = cycle;
+      b_response_last = s_axi_bresp_seen;
       axi_busy = 1'b0;
     end
     if (s_axi_rvalid_seen === 1'b1 && s_axi_rready_seen) begin
@@ -726,10 +733,14 @@
   // AXI4-Lite master
   bit axi_abort;
 
+  // Phase 0 offers AW and W after a clk edge where axi_clk rises, phase 1 after one where it falls
   task automatic axi_write_request(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
-                                   output bit accepted);
+                                   output bit accepted, input int phase = 0);
     int waited;
-    @(posedge axi_clk);
+    if (phase == 0)
+      @(posedge axi_clk);
+    else
+      @(negedge axi_clk);
     s_axi_awvalid <= #(period_ns / 8.0) 1'b1;
     s_axi_awaddr <= #(period_ns / 8.0) address;
     s_axi_wvalid <= #(period_ns / 8.0) 1'b1;
@@ -768,9 +779,9 @@
   endtask
 
   task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
-                           output logic [1:0] response);
+                           output logic [1:0] response, input int phase = 0);
     bit done;
-    axi_write_request(address, data, strobe, done);
+    axi_write_request(address, data, strobe, done, phase);
     if (done)
       axi_write_response(response, done);
   endtask
@@ -846,29 +857,47 @@
       count[7:0] = data[23:16];
     if (strobe[3])
       count[8] = data[24];
-    if (count > 9'd256)
-      count = 9'd256;
     return run_register(base, count);
   endfunction
 
-  // write RUN[s][r]; lookups in flight may use the old or the new bounds
-  task automatic write_run(input int slice, input int run, input logic [31:0] data, input logic [3:0] strobe);
+  function automatic bit run_write_refused(input logic [31:0] merged);
+    return int'(merged[24:16]) > RUN_COUNT_MAX;
+  endfunction
+
+  // Write RUN[s][r]. Lookups in flight may use the old or the new bounds. A write whose merged
+  // count is above the limit gets SLVERR and changes nothing, so every lookup keeps the old bounds.
+  logic [1:0] run_response_last;
+
+  task automatic write_run(input int slice, input int run, input logic [31:0] data, input logic [3:0] strobe,
+                           input int phase = 0);
     logic [31:0] value;
     logic [1:0] response;
+    bit refused;
+    string expected;
     @(negedge clk);
     value = merge_run_write(run_value(slice, run), data, strobe);
-    ref_model.next_base = ref_model.run_base;
-    ref_model.next_count = ref_model.run_count;
-    ref_model.next_base[slice][run] = value[9:0];
-    ref_model.next_count[slice][run] = value[24:16];
-    bounds_pending = 1'b1;
-    refresh_outstanding(1'b1);
-    axi_write(run_address(slice, run), data, strobe, response);
-    if (response !== 2'b00)
-      fail($sformatf("RUN[%0d][%0d] write gave response %b", slice, run, response));
+    refused = run_write_refused(value);
+    expected = "OKAY";
+    if (refused) begin
+      expected = "SLVERR";
+    end else begin
+      ref_model.next_base = ref_model.run_base;
+      ref_model.next_count = ref_model.run_count;
+      ref_model.next_base[slice][run] = value[9:0];
+      ref_model.next_count[slice][run] = value[24:16];
+      bounds_pending = 1'b1;
+      refresh_outstanding(1'b1);
+    end
+    axi_write(run_address(slice, run), data, strobe, response, phase);
+    run_response_last = response;
+    if (response !== (refused ? 2'b10 : 2'b00))
+      fail($sformatf("RUN[%0d][%0d] write of %h strobe %b (merged count %0d) gave response %b, expected %s",
+                     slice, run, data, strobe, value[24:16], response, expected));
     @(negedge clk);
-    ref_model.run_base = ref_model.next_base;
-    ref_model.run_count = ref_model.next_count;
+    if (!refused) begin
+      ref_model.run_base = ref_model.next_base;
+      ref_model.run_count = ref_model.next_count;
+    end
     bounds_pending = 1'b0;
   endtask
 
@@ -1769,6 +1798,12 @@
     program_small_runs();
     send_pool_lookups(200, 4'b1111);
     wait_results();
+
+    // core reset at each offset around a refused RUN write, one run of every slice
+    $display("run %s: core reset around a refused RUN write, loading fences and Bloom blocks", test_name);
+    load_reset_runs();
+    for (int s = 0; s < 4 + loop_zero; s++)
+      check_reset_around_refusal(s);
   endtask
 
   // Refill, fills against lookups and RUN writes against searches
@@ -1987,12 +2022,13 @@
     bit received;
     int unsigned read_cycle;
 
-    // identity registers
-    axi_expect_read(12'h000, ID_VALUE, 2'b00);
+    // identity registers, ID of revision 2
+    $display("run %s: ID and CONFIG registers", test_name);
+    axi_expect_read(12'h000, 32'h1FE0_0002, 2'b00);
     axi_expect_read(12'h004, {8'h00, 8'd8, 8'd4, 8'(ENGINES)}, 2'b00);
     axi_expect_write(12'h000, 32'h0, 4'hF, 2'b10);
     axi_expect_write(12'h004, 32'hFFFF_FFFF, 4'hF, 2'b10);
-    axi_expect_read(12'h000, ID_VALUE, 2'b00);
+    axi_expect_read(12'h000, 32'h1FE0_0002, 2'b00);
     axi_expect_read(12'h004, {8'h00, 8'd8, 8'd4, 8'(ENGINES)}, 2'b00);
 
     // every RUN register from reset, then written and read back
@@ -2007,19 +2043,29 @@
       for (int r = 0; r < 8 + loop_zero; r++)
         axi_expect_read(run_address(s, r), run_value(s, r), 2'b00);
 
-    // count saturation
-    write_run(1, 1, 32'h0100_0000, 4'hF);
+    // count limit: 256 is written, a larger merged count is refused and changes nothing
+    $display("run %s: RUN count limit on RUN[1][1]", test_name);
+    limit_write(1, 1, 32'h0100_0000, 4'hF, 0, 2'b00);
     axi_expect_read(run_address(1, 1), run_register(10'd0, 9'd256), 2'b00);
-    write_run(1, 1, 32'h0101_03FF, 4'hF);
-    axi_expect_read(run_address(1, 1), run_register(10'h3FF, 9'd256), 2'b00);
-    write_run(1, 1, 32'hFFFF_FFFF, 4'hF);
+    limit_write(1, 1, 32'h0101_03FF, 4'hF, 0, 2'b10);
+    axi_expect_read(run_address(1, 1), run_register(10'd0, 9'd256), 2'b00);
+    limit_write(1, 1, 32'hFFFF_FFFF, 4'hF, 0, 2'b10);
+    axi_expect_read(run_address(1, 1), run_register(10'd0, 9'd256), 2'b00);
+    limit_write(1, 1, 32'hFFFF_03FF, 4'b0011, 0, 2'b00);
     axi_expect_read(run_address(1, 1), run_register(10'h3FF, 9'd256), 2'b00);
-    write_run(1, 1, 32'h00FF_0000, 4'b0100);
-    write_run(1, 1, 32'h0100_0000, 4'b1000);
+    limit_write(1, 1, 32'h00FF_0000, 4'b0100, 0, 2'b10);
     axi_expect_read(run_address(1, 1), run_register(10'h3FF, 9'd256), 2'b00);
-    write_run(1, 1, 32'h0000_0000, 4'b1000);
-    write_run(1, 1, 32'h00FF_0000, 4'b0100);
+    limit_write(1, 1, 32'h0000_0000, 4'b1000, 0, 2'b00);
+    limit_write(1, 1, 32'h00FF_0000, 4'b0100, 0, 2'b00);
     axi_expect_read(run_address(1, 1), run_register(10'h3FF, 9'd255), 2'b00);
+    limit_write(1, 1, 32'h0100_0000, 4'b1000, 0, 2'b10);
+    axi_expect_read(run_address(1, 1), run_register(10'h3FF, 9'd255), 2'b00);
+    limit_write(1, 1, 32'h0001_0000, 4'b0100, 0, 2'b00);
+    limit_write(1, 1, 32'h0100_0000, 4'b1000, 0, 2'b10);
+    axi_expect_read(run_address(1, 1), run_register(10'h3FF, 9'd1), 2'b00);
+    limit_write(1, 1, 32'h0000_0000, 4'b0100, 0, 2'b00);
+    limit_write(1, 1, 32'h0100_0000, 4'b1000, 0, 2'b00);
+    axi_expect_read(run_address(1, 1), run_register(10'h3FF, 9'd256), 2'b00);
 
     // byte strobes
     $display("run %s: byte strobes", test_name);
@@ -2099,10 +2145,342 @@
       program_run(0, r, 0, r == 0 ? 8 : 0);
     isolated_lookup(fences_key(0));
 
+    // count limit in every run of every slice, writes offered in both axi_clk phases
+    $display("run %s: RUN count limit in every run, loading fences and Bloom blocks", test_name);
+    load_limit_runs();
+
+    // every run off, with a random base and random bits outside the fields
+    for (int s = 0; s < 4 + loop_zero; s++)
+      for (int r = 0; r < 8 + loop_zero; r++)
+        limit_write(s, r, random32() & 32'hFE00_FFFF, 4'hF, (s + r) % 2, 2'b00);
+
+    // the same steps in every run, in one axi_clk phase and then the other
+    for (int phase = 0; phase < 2 + loop_zero; phase++)
+      for (int s = 0; s < 4 + loop_zero; s++)
+        for (int r = 0; r < 8 + loop_zero; r++)
+          check_count_limit(s, r, phase);
+
     // the slave on scan_clk in scan mode
     run_scan_mode_read();
   endtask
 
+  // Count limit
+  // Each run's test key lies between fences base + gap and base + gap + 1, with base 96 r and the
+  // fences of the slice in ascending order, so the page shows which bounds were searched.
+  localparam int LIMIT_GAP = 60;
+  localparam int LIMIT_SHIFT = 37;
+
+  logic [127:0] limit_key [4][8];
+  int limit_gap [4][8];
+
+  function automatic int limit_base(input int run);
+    return 96 * run;
+  endfunction
+
+  // RUN write with the outcome that the step states, checked against the bench model's merge
+  task automatic limit_write(input int slice, input int run, input logic [31:0] data, input logic [3:0] strobe,
+                             input int phase, input logic [1:0] expected_response);
+    logic [31:0] value;
+    value = merge_run_write(run_value(slice, run), data, strobe);
+    if (run_write_refused(value) != (expected_response == 2'b10))
+      fail($sformatf("bench: RUN[%0d][%0d] write of merged count %0d planned with response %b", slice, run,
+                     value[24:16], expected_response));
+    write_run(slice, run, data, strobe, phase);
+    if (run_response_last !== expected_response)
+      fail($sformatf("RUN[%0d][%0d] write of %h strobe %b in axi_clk phase %0d gave response %b, expected %b",
+                     slice, run, data, strobe, phase, run_response_last, expected_response));
+  endtask
+
+  task automatic expect_run_read(input int slice, input int run, input int base, input int count,
+                                 input string when);
+    logic [31:0] data;
+    logic [1:0] response;
+    axi_read(run_address(slice, run), data, response);
+    if (data !== run_register(10'(base), 9'(count)) || response !== 2'b00)
+      fail($sformatf("%s: RUN[%0d][%0d] reads %h response %b, expected base %0d count %0d", when, slice, run,
+                     data, response, base, count));
+    if (run_register(10'(base), 9'(count)) !== run_value(slice, run))
+      fail($sformatf("bench: RUN[%0d][%0d] model holds %h (%s)", slice, run, run_value(slice, run), when));
+  endtask
+
+  // lookup of the run's test key; a page below 0 expects a miss (count 0)
+  task automatic limit_lookup(input int slice, input int run, input int page, input string when);
+    isolated_lookup(limit_key[slice][run]);
+    if (page < 0) begin
+      if (result_last[27] !== 1'b0)
+        fail($sformatf("%s: RUN[%0d][%0d] of count 0 gave %s, expected a miss", when, slice, run,
+                       describe(result_last)));
+    end else if (result_last[27] !== 1'b1 || result_last[28] !== 1'b0 || result_last[26:24] !== 3'(run)
+                 || result_last[23:16] !== 8'(page)) begin
+      fail($sformatf("%s: RUN[%0d][%0d] lookup gave %s, expected run %0d page %0d", when, slice, run,
+                     describe(result_last), run, page));
+    end
+  endtask
+
+  // fences 0 to 999 of every slice in ascending order, and a key in each run positive in that run alone
+  task automatic load_limit_runs();
+    logic [127:0] key;
+    logic [7:0] blocks [8];
+    bit clash;
+    for (int s = 0; s < 4 + loop_zero; s++) begin
+      plan_fences(s, 0, 1000);
+      send_fences(s, 0, 1000);
+      for (int r = 0; r < 8 + loop_zero; r++) begin
+        limit_gap[s][r] = LIMIT_GAP;
+        do begin
+          key = gap_key(s, limit_base(r), limit_gap[s][r]);
+          clash = 1'b0;
+          for (int k = 0; k < r; k++)
+            if (key_block(key) == blocks[k])
+              clash = 1'b1;
+          if (clash)
+            limit_gap[s][r]++;
+        end while (clash);
+        blocks[r] = key_block(key);
+        limit_key[s][r] = key;
+        plan_key(key, 8'hFF, 8'd1 << r);
+      end
+    end
+    send_bloom();
+    wait_fills();
+  endtask
+
+  // Counts 256, 257 and 511 by whole writes, byte 3 alone from 1 to 257 and from 0 to 256, each
+  // refusal followed by a read-back and a lookup that must search the old bounds
+  task automatic check_count_limit(input int slice, input int run, input int phase);
+    int base;
+    int gap;
+    string where;
+    base = limit_base(run);
+    gap = limit_gap[slice][run];
+    where = $sformatf("axi_clk phase %0d", phase);
+
+    // whole write of count 256
+    limit_write(slice, run, run_register(10'(base), 9'd256), 4'hF, phase, 2'b00);
+    expect_run_read(slice, run, base, 256, {"count 256 written, ", where});
+    limit_lookup(slice, run, gap, {"count 256 written, ", where});
+
+    // whole write of count 257 with another base
+    limit_write(slice, run, run_register(10'(base + LIMIT_SHIFT), 9'd257), 4'hF, phase, 2'b10);
+    expect_run_read(slice, run, base, 256, {"count 257 refused, ", where});
+    limit_lookup(slice, run, gap, {"count 257 refused, ", where});
+
+    // whole write of count 511 with another base, over count 40
+    limit_write(slice, run, run_register(10'(base), 9'd40), 4'hF, phase, 2'b00);
+    limit_write(slice, run, run_register(10'(base + LIMIT_SHIFT), 9'd511), 4'hF, phase, 2'b10);
+    expect_run_read(slice, run, base, 40, {"count 511 refused, ", where});
+    limit_lookup(slice, run, 39, {"count 511 refused, ", where});
+
+    // byte 3 alone takes count 1 to 257
+    limit_write(slice, run, run_register(10'(base), 9'd1), 4'hF, phase, 2'b00);
+    limit_write(slice, run, random32() | 32'h0100_0000, 4'b1000, phase, 2'b10);
+    expect_run_read(slice, run, base, 1, {"count 1 to 257 by byte 3 refused, ", where});
+    limit_lookup(slice, run, 0, {"count 1 to 257 by byte 3 refused, ", where});
+
+    // byte 3 alone takes count 0 to 256
+    limit_write(slice, run, run_register(10'(base), 9'd0), 4'hF, phase, 2'b00);
+    limit_lookup(slice, run, -1, {"count 0 written, ", where});
+    limit_write(slice, run, random32() | 32'h0100_0000, 4'b1000, phase, 2'b00);
+    expect_run_read(slice, run, base, 256, {"count 0 to 256 by byte 3 written, ", where});
+    limit_lookup(slice, run, gap, {"count 0 to 256 by byte 3 written, ", where});
+
+    // run off for the next one
+    limit_write(slice, run, run_register(10'(base), 9'd0), 4'hF, phase, 2'b00);
+    $display("run %s: RUN[%0d][%0d] in axi_clk phase %0d, counts 256 and 0 to 256 written, 257, 511 and 1 to 257 refused with the old bounds searched (page %0d, 39, 0)",
+             test_name, slice, run, phase, gap);
+  endtask
+
+  // Core reset around a refused RUN write
+  // The run holds base 250 and count 40, and the write sets count bit 8 alone. Merged with
+  // these bounds it asks for count 296 and is refused. Merged again with the reset values it
+  // stores base 0 and count 256. The test key lies between fences 300 and 301 of the slice,
+  // so a miss means count 0, page 255 means base 0 and count 256, page 39 the old bounds and
+  // page 50 the refused ones.
+  localparam int RESET_OLD_BASE = 250;
+  localparam int RESET_OLD_COUNT = 40;
+  localparam int RESET_KEY_GAP = 300;
+  localparam int CORE_RESET_LENGTH = 16;
+
+  function automatic int reset_run(input int slice);
+    return 2 * slice + 1;
+  endfunction
+
+  // fences 0 to 301 of every slice in ascending order, the test key positive in its run, every run off
+  task automatic load_reset_runs();
+    int run;
+    core_reset(CORE_RESET_LENGTH);
+    for (int s = 0; s < 4 + loop_zero; s++) begin
+      run = reset_run(s);
+      plan_fences(s, 0, RESET_KEY_GAP + 2);
+      send_fences(s, 0, RESET_KEY_GAP + 2);
+      limit_key[s][run] = gap_key(s, 0, RESET_KEY_GAP);
+      plan_key(limit_key[s][run], 8'd1 << run, 8'd1 << run);
+    end
+    send_bloom();
+    wait_fills();
+  endtask
+
+  // Sweep rst_n, low for its minimum length, from a few cycles before the AW handshake of a
+  // refused write to past its response. The write is answered SLVERR before the reset ends and
+  // then reads 0/0, or it is merged again after the reset and answered OKAY with count 256.
+  task automatic check_reset_around_refusal(input int slice);
+    int run;
+    logic [31:0] data;
+    logic [31:0] read_data;
+    logic [1:0] read_response;
+    int unsigned offer;
+    int unsigned fall;
+    int unsigned rise;
+    int aw_latency;
+    int response_latency;
+    int handshakes;
+    int responses;
+    int write_waited;
+    int refused_first;
+    int refused_last;
+    int written_first;
+    int written_last;
+    int accept_latest;
+    bit answered;
+    bit pending;
+    bit refused;
+    string where;
+
+    run = reset_run(slice);
+
+    // delays from offer to AW handshake and on to the response, without a reset
+    limit_write(slice, run, run_register(10'(RESET_OLD_BASE), 9'(RESET_OLD_COUNT)), 4'hF, 0, 2'b00);
+    limit_lookup(slice, run, RESET_OLD_COUNT - 1, "old bounds before the core reset sweep");
+    @(negedge clk);
+    offer = axi_edge_from(cycle + 2);
+    timed_run_write(slice, run, random32() | 32'h0100_0000, 4'b1000, 2'b10, offer, 0, answered);
+    if (!answered)
+      return;
+    aw_latency = int'(aw_cycle_last - offer);
+    @(negedge clk);
+    response_latency = int'(b_cycle_last - aw_cycle_last);
+
+    refused_first = 1000;
+    refused_last = -1000;
+    written_first = 1000;
+    written_last = -1000;
+    accept_latest = 0;
+    for (int d = -4; d <= response_latency + 3 + loop_zero; d++) begin
+      where = $sformatf("slice %0d, rst_n first low at offset %0d from the AW handshake, a %s axi_clk edge", slice,
+                        d, d % 2 == 0 ? "rising" : "falling");
+
+      // old bounds, then the write offered so that rst_n is first seen low d cycles after its AW handshake
+      limit_write(slice, run, run_register(10'(RESET_OLD_BASE), 9'(RESET_OLD_COUNT)), 4'hF, 0, 2'b00);
+      data = random32() | 32'h0100_0000;
+      @(negedge clk);
+      offer = axi_edge_from(cycle + 3 + (d + aw_latency < 0 ? -d - aw_latency : 0));
+      fall = int'(offer) + aw_latency + d;
+      handshakes = aw_handshakes;
+      responses = b_handshakes;
+      pending = 1'b0;
+      fork
+        begin
+          write_waited = 0;
+          while (aw_handshakes == handshakes && write_waited <= AXI_TIMEOUT) begin
+            if (cycle == offer) begin
+              s_axi_awvalid = 1'b1;
+              s_axi_awaddr = run_address(slice, run);
+              s_axi_wvalid = 1'b1;
+              s_axi_wdata = data;
+              s_axi_wstrb = 4'b1000;
+            end
+            @(negedge clk);
+            if (++write_waited > AXI_TIMEOUT)
+              fail($sformatf("%s: RUN write not accepted", where));
+          end
+          s_axi_awvalid = 1'b0;
+          s_axi_wvalid = 1'b0;
+          while (b_handshakes == responses && write_waited <= AXI_TIMEOUT) begin
+            @(negedge clk);
+            if (++write_waited > AXI_TIMEOUT)
+              fail($sformatf("%s: RUN write not answered", where));
+          end
+        end
+        begin
+          while (cycle != fall)
+            @(negedge clk);
+          rst_n = 1'b0;
+          repeat (CORE_RESET_LENGTH) @(negedge clk);
+          rst_n = 1'b1;
+          rise = cycle;
+          clear_core_model();
+
+          // a write still unanswered is merged again with the reset values
+          pending = b_handshakes == responses;
+          if (pending) begin
+            ref_model.next_count[slice][run] = 9'd256;
+            bounds_pending = 1'b1;
+          end
+
+          // a lookup and a read offered from the rise of rst_n, so also in the first cycle after the reset
+          send_lookup(limit_key[slice][run]);
+          if (!pending) begin
+            axi_read(run_address(slice, run), read_data, read_response);
+            if (ar_core_rise_edge == 0 || ar_core_rise_edge > 9)
+              fail($sformatf("%s: read offered at the rise of rst_n accepted at axi_clk edge %0d after it", where,
+                             ar_core_rise_edge));
+            if (read_data !== 32'h0 || read_response !== 2'b00)
+              fail($sformatf("%s: read right after the reset gave %h response %b, expected 0", where, read_data,
+                             read_response));
+          end
+        end
+      join
+      result_note = $sformatf(" (%s, rst_n high from cycle %0d)", where, rise);
+      wait_results();
+      result_note = "";
+      if (int'(lookup_cycle_last) - int'(rise) + 1 > 9)
+        fail($sformatf("%s: lookup offered at the rise of rst_n accepted at clk edge %0d after it", where,
+                       int'(lookup_cycle_last) - int'(rise) + 1));
+      if (int'(lookup_cycle_last) - int'(rise) + 1 > accept_latest)
+        accept_latest = int'(lookup_cycle_last) - int'(rise) + 1;
+      if (pending && aw_cycle_last >= rise && (aw_core_rise_edge == 0 || aw_core_rise_edge > 9))
+        fail($sformatf("%s: RUN write held over the reset accepted at axi_clk edge %0d after rst_n rose", where,
+                       aw_core_rise_edge));
+      if (d > 0 && aw_cycle_last != int'(fall) - d)
+        fail($sformatf("bench: %s, AW handshake at cycle %0d, planned %0d", where, aw_cycle_last, int'(fall) - d));
+
+      // outcome of the write
+      refused = b_response_last === 2'b10 && b_cycle_last < rise;
+      if (b_response_last === 2'b00 && b_cycle_last >= rise) begin
+        ref_model.run_base = ref_model.next_base;
+        ref_model.run_count = ref_model.next_count;
+      end else if (!refused) begin
+        fail($sformatf("%s: response %b at cycle %0d, rst_n low from cycle %0d to %0d. Only SLVERR before the reset or OKAY after it is allowed",
+                       where, b_response_last, b_cycle_last, fall, rise));
+      end
+      bounds_pending = 1'b0;
+
+      // the top's copy and the slice agree with the response
+      if (refused) begin
+        expect_run_read(slice, run, 0, 0, {where, ", SLVERR before the reset"});
+        limit_lookup(slice, run, -1, {where, ", SLVERR before the reset"});
+        if (d < refused_first)
+          refused_first = d;
+        if (d > refused_last)
+          refused_last = d;
+      end else begin
+        expect_run_read(slice, run, 0, 256, {where, ", OKAY after the reset"});
+        limit_lookup(slice, run, 255, {where, ", OKAY after the reset"});
+        if (d < written_first)
+          written_first = d;
+        if (d > written_last)
+          written_last = d;
+      end
+    end
+
+    if (refused_last < refused_first || written_last < written_first)
+      fail($sformatf("bench: slice %0d sweep gave only one outcome (SLVERR at %0d to %0d, OKAY at %0d to %0d)",
+                     slice, refused_first, refused_last, written_first, written_last));
+    $display("run %s: slice %0d RUN[%0d][%0d], core reset at offsets -4 to %0d of the AW handshake: SLVERR before it at %0d to %0d and 0/0 read, OKAY after it at %0d to %0d and count 256 read, lookups offered from the rise of rst_n taken by clk edge %0d",
+             test_name, slice, slice, run, response_latency + 3, refused_first, refused_last, written_first,
+             written_last, accept_latest);
+  endtask
+
   function automatic logic [127:0] fences_key(input int slice);
     return fence_plan[slice][3];
   endfunction
@@ -2451,8 +2829,9 @@
 
   // RUN write whose AW and W the slave sees at the edge of cycle offer, with the queued fill
   // words started at the edge of cycle fill_start; returns just before the response edge
-  task automatic timed_run_write(input int slice, input int run, input logic [31:0] value,
-                                 input int unsigned offer, input int unsigned fill_start, output bit answered);
+  task automatic timed_run_write(input int slice, input int run, input logic [31:0] value, input logic [3:0] strobe,
+                                 input logic [1:0] expected_response, input int unsigned offer,
+                                 input int unsigned fill_start, output bit answered);
     int handshakes;
     int waited;
     answered = 1'b0;
@@ -2466,7 +2845,7 @@
         s_axi_awaddr = run_address(slice, run);
         s_axi_wvalid = 1'b1;
         s_axi_wdata = value;
-        s_axi_wstrb = 4'hF;
+        s_axi_wstrb = strobe;
       end
       @(negedge clk);
       if (++waited > AXI_TIMEOUT) begin
@@ -2486,8 +2865,9 @@
         return;
       end
     end
-    if (s_axi_bresp !== 2'b00)
-      fail($sformatf("RUN[%0d][%0d] write gave response %b", slice, run, s_axi_bresp));
+    if (s_axi_bresp !== expected_response)
+      fail($sformatf("RUN[%0d][%0d] write of %h strobe %b gave response %b, expected %b", slice, run, value, strobe,
+                     s_axi_bresp, expected_response));
     answered = 1'b1;
   endtask
 
@@ -2561,50 +2941,65 @@
 
   // The last fill words of a run, a RUN write whose AW handshake follows the last word by
   // lag cycles, and a lookup in the first cycle after the write response that needs them all.
-  task automatic check_bounds_after_fill(input int slice, input int base, input int lag, input bit bloom_last);
+  // A refused write instead leaves the run one fence short, with its Bloom word seen.
+  task automatic check_bounds_after_fill(input int slice, input int base, input int lag, input bit bloom_last,
+                                         input int count, input bit refused);
     logic [127:0] fence;
     logic [127:0] key;
     logic [79:0] bloom_word;
+    logic [31:0] value;
+    logic [3:0] strobe;
     int unsigned offer;
     int unsigned fill_start;
     int latency;
     bit answered;
     string word_name;
+    string outcome;
     lookup_t item;
 
-    // seven fences in place, a stale eighth above every key, an empty Bloom block
-    plan_fences(slice, base, 8);
-    fence = fence_plan[slice][base + 7];
+    // all fences but the last in place, a stale last one above every key, an empty Bloom block
+    plan_fences(slice, base, count);
+    fence = fence_plan[slice][base + count - 1];
     key = near_key(slice, fence, 1'b1);
-    send_fences(slice, base, 7);
-    send_fence(slice, base + 7, '1);
+    send_fences(slice, base, count - 1);
+    send_fence(slice, base + count - 1, '1);
     fill_q.push_back({bloom_fill_address(2'(slice), 3'd0, key_block(key)), 64'h0});
     wait_fills();
 
-    // bounds of seven fences, and the slave's delay from offer to AW handshake
+    // bounds one fence short, and the slave's delay from offer to AW handshake
     @(negedge clk);
     offer = axi_edge_from(cycle + 2);
-    timed_run_write(slice, 0, run_register(10'(base), 9'd7), offer, 0, answered);
+    timed_run_write(slice, 0, run_register(10'(base), 9'(count - 1)), 4'hF, 2'b00, offer, 0, answered);
     if (!answered)
       return;
     latency = int'(aw_cycle_last - offer);
     @(negedge clk);
     ref_model.run_base[slice][0] = 10'(base);
-    ref_model.run_count[slice][0] = 9'd7;
+    ref_model.run_count[slice][0] = 9'(count - 1);
     wait_cycles(4);
 
+    // the whole run, or a refused write: byte 3 alone after lag 1, a count of 257 after lag 2
+    value = run_register(10'(base), 9'(count));
+    strobe = 4'hF;
+    if (refused && lag == 1) begin
+      value = 32'h0100_0000;
+      strobe = 4'b1000;
+    end else if (refused) begin
+      value = run_register(10'(base), 9'd257);
+    end
+
     // last fence and its Bloom block, the last word lag cycles before the AW handshake
     fill_enable = 1'b0;
     bloom_word = {bloom_fill_address(2'(slice), 3'd0, key_block(key)), bloom_with_key(64'h0, key)};
     if (!bloom_last)
       fill_q.push_back(bloom_word);
-    send_fence(slice, base + 7, fence);
+    send_fence(slice, base + count - 1, fence);
     if (bloom_last)
       fill_q.push_back(bloom_word);
     @(negedge clk);
     offer = axi_edge_from(cycle + 2 + (lag + 3 > latency ? lag + 3 - latency : 0));
     fill_start = offer + latency - lag - 3;
-    timed_run_write(slice, 0, run_register(10'(base), 9'd8), offer, fill_start, answered);
+    timed_run_write(slice, 0, value, strobe, refused ? 2'b10 : 2'b00, offer, fill_start, answered);
     fill_enable = 1'b1;
     if (!answered)
       return;
@@ -2617,13 +3012,18 @@
     fill_order = 1'b1;
     lookup_q.push_back(item);
     @(negedge clk);
-    ref_model.run_count[slice][0] = 9'd8;
+    if (!refused)
+      ref_model.run_count[slice][0] = 9'(count);
     wait_cycles(1);
-    result_note = $sformatf(" (slice %0d, last fill word at cycle %0d, AW and W at %0d, response at %0d, lookup at %0d)",
-                            slice, fill_cycle_last, aw_cycle_last, b_cycle_last, lookup_cycle_last);
+    outcome = "written";
+    if (refused)
+      outcome = "write refused";
+    result_note = $sformatf(" (slice %0d, count %0d %s, last fill word at cycle %0d, AW and W at %0d, response at %0d, lookup at %0d)",
+                            slice, count, outcome, fill_cycle_last, aw_cycle_last, b_cycle_last, lookup_cycle_last);
     word_name = bloom_last ? "Bloom block" : "fence high half";
-    $display("run %s: slice %0d, last fill word (%s) at cycle %0d, AW and W at %0d, response at %0d, lookup at %0d",
-             test_name, slice, word_name, fill_cycle_last, aw_cycle_last, b_cycle_last, lookup_cycle_last);
+    $display("run %s: slice %0d, %0d fences, %s, last fill word (%s) at cycle %0d, AW and W at %0d, response at %0d, lookup at %0d",
+             test_name, slice, count, outcome, word_name, fill_cycle_last, aw_cycle_last, b_cycle_last,
+             lookup_cycle_last);
     if (aw_cycle_last != fill_cycle_last + lag)
       fail($sformatf("bench: AW handshake %0d cycles after the last fill word, %0d planned",
                      int'(aw_cycle_last) - int'(fill_cycle_last), lag));
@@ -2633,6 +3033,13 @@
     wait_results();
     fill_order = 1'b0;
     result_note = "";
+
+    // a refused write leaves the short run, and its key is above every fence of it
+    if (refused && (result_last[27] !== 1'b1 || result_last[28] !== 1'b0 || result_last[23:16] !== 8'(count - 2)))
+      fail($sformatf("slice %0d: lookup after a refused RUN write gave %s, expected page %0d of the old bounds",
+                     slice, describe(result_last), count - 2));
+    if (refused)
+      expect_run_read(slice, 0, base, count - 1, "after a refused write behind fill words");
   endtask
 
   // Flip the bounds of run 0 around a lookup at each offset from the AW handshake, and return
@@ -2670,7 +3077,7 @@
     // the slave's delay from offer to AW handshake
     @(negedge clk);
     offer = axi_edge_from(cycle + 2);
-    timed_run_write(slice, 0, old_bounds, offer, 0, answered);
+    timed_run_write(slice, 0, old_bounds, 4'hF, 2'b00, offer, 0, answered);
     if (!answered)
       return;
     latency = int'(aw_cycle_last - offer);
@@ -2754,6 +3161,110 @@
                           BOUNDS_USED_FROM));
   endtask
 
+  // Refused RUN writes against a lookup at each offset from their AW handshake: every lookup,
+  // also those accepted after the response, searches the old bounds.
+  task automatic check_refused_bounds(input int slice);
+    logic [127:0] fence;
+    logic [127:0] key;
+    logic [31:0] refused_bounds;
+    int unsigned offer;
+    int unsigned lookup_start;
+    int unsigned accepted;
+    int latency;
+    int offset;
+    int handshakes;
+    int responses;
+    int waited;
+    int response_earliest;
+    int response_latest;
+    bit answered;
+    lookup_t item;
+
+    // fence 940 below the key and fence 941 above it, so that the old run gives nopage
+    fence = key_for_slice(slice, {1'b0, random128() >> 1});
+    key = near_key(slice, fence, 1'b1);
+    fence_plan[slice][940] = fence;
+    fence_plan[slice][941] = fence + (128'd1 << 64);
+    send_fences(slice, 940, 2);
+    fill_q.push_back({bloom_fill_address(2'(slice), 3'd0, key_block(key)), bloom_with_key(64'h0, key)});
+    wait_fills();
+
+    // old bounds, and the slave's delay from offer to AW handshake
+    @(negedge clk);
+    offer = axi_edge_from(cycle + 2);
+    timed_run_write(slice, 0, run_register(10'd941, 9'd1), 4'hF, 2'b00, offer, 0, answered);
+    if (!answered)
+      return;
+    latency = int'(aw_cycle_last - offer);
+    @(negedge clk);
+    ref_model.run_base[slice][0] = 10'd941;
+    ref_model.run_count[slice][0] = 9'd1;
+    wait_cycles(4);
+
+    response_earliest = 1000;
+    response_latest = -1000;
+    for (int d = -8; d <= 10 + loop_zero; d++) begin
+      refused_bounds = run_register(10'd940, d % 2 == 0 ? 9'd257 : 9'd511);
+
+      // the refused write offered so that the lookup comes d cycles after its AW handshake
+      item.key = key;
+      item.tag = 16'(random32());
+      item.has_expect = 1'b0;
+      item.expect_word = 64'h0;
+      lookup_enable = 1'b0;
+      lookup_q.push_back(item);
+      @(negedge clk);
+      offer = axi_edge_from(cycle + 3 + (d + latency < 0 ? -d - latency : 0));
+      lookup_start = offer + latency + d - 1;
+      accepted = lookups_accepted;
+      handshakes = aw_handshakes;
+      responses = b_handshakes;
+      waited = 0;
+      while (lookups_accepted == accepted || b_handshakes == responses) begin
+        if (cycle == lookup_start)
+          lookup_enable = 1'b1;
+        if (cycle == offer) begin
+          s_axi_awvalid = 1'b1;
+          s_axi_awaddr = run_address(slice, 0);
+          s_axi_wvalid = 1'b1;
+          s_axi_wdata = refused_bounds;
+          s_axi_wstrb = 4'hF;
+        end
+        @(negedge clk);
+        if (aw_handshakes != handshakes) begin
+          s_axi_awvalid = 1'b0;
+          s_axi_wvalid = 1'b0;
+        end
+        if (++waited > AXI_TIMEOUT) begin
+          fail($sformatf("refused RUN[%0d][0] write or lookup at offset %0d not done", slice, d));
+          break;
+        end
+      end
+      lookup_enable = 1'b1;
+      if (b_response_last !== 2'b10)
+        fail($sformatf("RUN[%0d][0] write of count %0d gave response %b, expected SLVERR", slice,
+                       refused_bounds[24:16], b_response_last));
+      result_note = $sformatf(" (slice %0d, refused write with AW at cycle %0d, response at %0d)", slice,
+                              aw_cycle_last, b_cycle_last);
+      wait_results();
+      result_note = "";
+
+      offset = int'(lookup_cycle_last) - int'(aw_cycle_last);
+      if (offset != d)
+        fail($sformatf("bench: lookup %0d cycles after the AW handshake, %0d planned", offset, d));
+      if (int'(b_cycle_last - aw_cycle_last) < response_earliest)
+        response_earliest = int'(b_cycle_last - aw_cycle_last);
+      if (int'(b_cycle_last - aw_cycle_last) > response_latest)
+        response_latest = int'(b_cycle_last - aw_cycle_last);
+      if (result_last[27] !== 1'b1 || result_last[28] !== 1'b1)
+        fail($sformatf("slice %0d: lookup at offset %0d from a refused RUN write gave %s, expected nopage from the old bounds",
+                       slice, offset, describe(result_last)));
+    end
+    expect_run_read(slice, 0, 941, 1, "after refused writes against lookups");
+    $display("run %s: slice %0d refused RUN writes, lookups at offsets -8 to 10 all used the old bounds, response at %0d to %0d",
+             test_name, slice, response_earliest, response_latest);
+  endtask
+
   // A RUN write one cycle after a Bloom word that clears the probe key, with the probe
   // behind 21 long searches. The probe waits for an engine after its Bloom read, and a
   // result with the new bounds and the old word breaks the order.
@@ -2808,7 +3319,7 @@
 
     @(negedge clk);
     offer = axi_edge_from(cycle + 2);
-    timed_run_write(slice, 0, run_register(10'd960, 9'd1), offer, 0, answered);
+    timed_run_write(slice, 0, run_register(10'd960, 9'd1), 4'hF, 2'b00, offer, 0, answered);
     if (!answered)
       return;
     latency = int'(aw_cycle_last - offer);
@@ -2916,7 +3427,15 @@
     for (int s = 0; s < 4 + loop_zero; s++)
       for (int lag = 1; lag <= 2 + loop_zero; lag++)
         for (int last = 0; last < 2 + loop_zero; last++)
-          check_bounds_after_fill(s, 100 + 20 * (2 * (lag - 1) + last), lag, last[0]);
+          check_bounds_after_fill(s, 100 + 20 * (2 * (lag - 1) + last), lag, last[0], 8, 1'b0);
+
+    // count 256 written and larger counts refused, in both axi_clk phases against the last fill word
+    $display("run %s: RUN writes at the count limit right after the last fill words of a run", test_name);
+    for (int s = 0; s < 4 + loop_zero; s++)
+      for (int lag = 1; lag <= 2 + loop_zero; lag++) begin
+        check_bounds_after_fill(s, 240, lag, lag == 2, 256, 1'b0);
+        check_bounds_after_fill(s, 240, lag, lag == 1, 256, 1'b1);
+      end
 
     // The AW handshake follows the last fill word by a cycle or more, so bounds that reach a
     // lookup later than the fill words keep the order.
@@ -2930,6 +3449,10 @@
                             s, bounds_seen, fence_seen, bloom_seen));
     end
 
+    $display("run %s: refused RUN writes against lookups at each offset", test_name);
+    for (int s = 0; s < 4 + loop_zero; s++)
+      check_refused_bounds(s);
+
     $display("run %s: RUN writes right after a Bloom word, with the engines busy", test_name);
     for (int s = 0; s < 4 + loop_zero; s++)
       check_order_under_load(s);
@@ -2988,8 +3511,8 @@
     scan_clock_read(12'h000, data, response, answered);
     if (!answered)
       fail("no AXI4-Lite response on scan_clk in scan mode");
-    else if (data !== ID_VALUE || response !== 2'b00)
-      fail($sformatf("ID read on scan_clk gave %h response %b", data, response));
+    else if (data !== 32'h1FE0_0002 || response !== 2'b00)
+      fail($sformatf("ID read on scan_clk gave %h response %b, expected 1fe00002", data, response));
     else
       $display("run %s: ID %h read on scan_clk", test_name, data);
 
@@ -3005,7 +3528,7 @@
       axi_reset(8);
     join
     wait_cycles(16);
-    axi_expect_read(12'h000, ID_VALUE, 2'b00);
+    axi_expect_read(12'h000, 32'h1FE0_0002, 2'b00);
     axi_expect_read(run_address(2, 6), 32'h0, 2'b00);
   endtask
 
