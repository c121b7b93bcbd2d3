diff -ru a/tb/ipe_tb.sv b/tb/ipe_tb.sv
--- a/tb/ipe_tb.sv
+++ b/tb/ipe_tb.sv
@@ -288,6 +288,16 @@
   bit vectors_model_check;
   int vectors_model_skipped;
 
+  // Revision 3: results taken, by slice, run, older (bit 29) and nopage for hits, and misses by slice
+  int older_seen [4][8][2][2];
+  int miss_seen [4];
+  int older_checked;
+  int older_ones;
+
+  // ID of revision 3, and the ID reads made with AR offered in each axi_clk phase
+  localparam logic [31:0] ID_REVISION_3 = 32'h1FE0_0003;
+  int id_reads [2];
+
   // Last transfers at the ports
   int unsigned fill_cycle_last;
   int unsigned lookup_cycle_last;
@@ -306,9 +316,9 @@
   logic [63:0] watched_result;
 
   function automatic string describe(input logic [63:0] word);
-      return $sformatf("{tag %h page %0d run %0d hit %0d nopage %0d mask %b seq %0d slice %0d rsvd %h/%h}",
-                     word[15:0], word[23:16], word[26:24], word[27], word[28], word[39:32],
-                     word[47:40], word[49:48], word[31:29], word[63:50]);
+      return $sformatf("{tag %h page %0d run %0d hit %0d nopage %0d older %0d mask %b seq %0d slice %0d rsvd %h/%h}",
+                     word[15:0], word[23:16], word[26:24], word[27], word[28], word[29], word[39:32],
+                     word[47:40], word[49:48], word[31:30], word[63:50]);
   endfunction
 
   // undo recent fills, compute, then restore them
@@ -440,6 +450,20 @@
     end
   endfunction
 
+  // Bit 29 of every result taken against the word's own mask and run, besides the whole word's
+  // compare with the reference; a result that matched its reference counts for its case.
+  function automatic void check_older_bit(input logic [63:0] word, input bit matched);
+    if (word[29] !== older_of(word[39:32], word[26:24]) || word[31:30] !== 2'b00)
+      fail($sformatf("result bit 29 (older) or bits 31:30 disagree with its mask and run: %s", describe(word)));
+    older_checked++;
+    if (word[29] === 1'b1)
+      older_ones++;
+    if (matched && word[27] === 1'b1)
+      older_seen[word[49:48]][word[26:24]][word[29]][word[28]]++;
+    else if (matched)
+      miss_seen[word[49:48]]++;
+  endfunction
+
   // Core port drivers and result checks, in one process so that every edge
   // takes results, fills and lookups in a fixed order
   bit result_pending;
@@ -486,6 +510,7 @@
                            head.seq, head.tag, head.key, describe(result_data_seen), describe(head.alt[0]),
                            head.alts > 1 ? $sformatf(" or %s", describe(head.alt[1])) : "", result_note));
           end
+          check_older_bit(result_data_seen, match);
           result_last = result_data_seen;
           if (watching && head.seq == watched_seq && head.key == watched_key)
             watched_result = result_data_seen;
@@ -786,10 +811,18 @@
       axi_write_response(response, done);
   endtask
 
-  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
+  // Phase 0 offers AR after a clk edge where axi_clk rises, phase 1 after one where it falls
+  logic ar_offer_axi_clk;
+
+  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
+                          input int phase = 0);
     int waited;
     bit accepted;
-    @(posedge axi_clk);
+    if (phase == 0)
+      @(posedge axi_clk);
+    else
+      @(negedge axi_clk);
+    ar_offer_axi_clk = axi_clk;
     s_axi_arvalid <= #(period_ns / 8.0) 1'b1;
     s_axi_araddr <= #(period_ns / 8.0) address;
     accepted = 1'b0;
@@ -820,10 +853,11 @@
     end
   endtask
 
-  task automatic axi_expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
+  task automatic axi_expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response,
+                                 input int phase = 0);
     logic [31:0] data;
     logic [1:0] response;
-    axi_read(address, data, response);
+    axi_read(address, data, response, phase);
     if (data !== expected || response !== expected_response)
       fail($sformatf("AXI read of %h gave %h response %b, expected %h response %b",
                      address, data, response, expected, expected_response));
@@ -1107,7 +1141,16 @@
     vectors_model_check = 1'b0;
     vectors_model_skipped = 0;
     result_pending = 1'b0;
+    older_checked = 0;
+    older_ones = 0;
+    id_reads[0] = 0;
+    id_reads[1] = 0;
     for (int s = 0; s < 4 + loop_zero; s++) begin
+      miss_seen[s] = 0;
+      for (int r = 0; r < 8 + loop_zero; r++)
+        for (int o = 0; o < 2 + loop_zero; o++)
+          for (int n = 0; n < 2 + loop_zero; n++)
+            older_seen[s][r][o][n] = 0;
       for (int i = 0; i < 10 + loop_zero; i++)
         latency_by_steps[s][i] = 0;
       for (int r = 0; r < 8 + loop_zero; r++)
@@ -1156,6 +1199,8 @@
       fail($sformatf("%0d results never came", expect_q.size()));
     $display("run %s: %0d lookups, %0d results, %0d fills, %0d errors", test_name, lookups_accepted,
              results_taken, fills_accepted, error_count);
+    $display("run %s: bit 29 (older) checked in %0d results, %0d of them with older 1", test_name, older_checked,
+             older_ones);
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -2012,6 +2057,20 @@
       fail($sformatf("split write gave response %b", response));
   endtask
 
+  // ID read with AR offered in one axi_clk phase
+  task automatic expect_id(input int phase);
+    logic [31:0] data;
+    logic [1:0] response;
+    axi_read(12'h000, data, response, phase);
+    if (data !== ID_REVISION_3 || response !== 2'b00)
+      fail($sformatf("ID read in axi_clk phase %0d gave %h response %b, expected %h response 00", phase, data,
+                     response, ID_REVISION_3));
+    else if (ar_offer_axi_clk !== (phase == 0 ? 1'b1 : 1'b0))
+      fail($sformatf("bench: ID read of phase %0d offered with axi_clk %b", phase, ar_offer_axi_clk));
+    else
+      id_reads[phase]++;
+  endtask
+
   task automatic run_axi();
     logic [31:0] data;
     logic [31:0] value;
@@ -2022,13 +2081,16 @@
     bit received;
     int unsigned read_cycle;
 
-    // identity registers, ID of revision 2
+    // identity registers, ID of revision 3, read in both axi_clk phases
     $display("run %s: ID and CONFIG registers", test_name);
-    axi_expect_read(12'h000, 32'h1FE0_0002, 2'b00);
+    expect_id(0);
+    expect_id(1);
     axi_expect_read(12'h004, {8'h00, 8'd8, 8'd4, 8'(ENGINES)}, 2'b00);
+    axi_expect_read(12'h004, {8'h00, 8'd8, 8'd4, 8'(ENGINES)}, 2'b00, 1);
     axi_expect_write(12'h000, 32'h0, 4'hF, 2'b10);
     axi_expect_write(12'h004, 32'hFFFF_FFFF, 4'hF, 2'b10);
-    axi_expect_read(12'h000, 32'h1FE0_0002, 2'b00);
+    expect_id(1);
+    expect_id(0);
     axi_expect_read(12'h004, {8'h00, 8'd8, 8'd4, 8'(ENGINES)}, 2'b00);
 
     // every RUN register from reset, then written and read back
@@ -2507,8 +2569,10 @@
     int fill_count;
     int lookup_count;
 
-    names = '{"tests/cases/directed_sizes.hex", "tests/cases/directed_runs.hex", "tests/cases/directed_fills.hex",
-              "tests/cases/directed_lookups.hex", "tests/cases/directed_expect.hex"};
+    // revision 3 vectors, made by make eco-src from the patched model
+    names = '{"build/eco/src/tests/cases/directed_sizes.hex", "build/eco/src/tests/cases/directed_runs.hex",
+              "build/eco/src/tests/cases/directed_fills.hex", "build/eco/src/tests/cases/directed_lookups.hex",
+              "build/eco/src/tests/cases/directed_expect.hex"};
     for (int i = 0; i < 5 + loop_zero; i++)
       if (!file_present(names[i])) begin
         fail($sformatf("vector file %s is missing", names[i]));
@@ -2516,17 +2580,17 @@
       end
     vector_sizes[0] = 32'hFFFF_FFFF;
     vector_sizes[1] = 32'hFFFF_FFFF;
-    $readmemh("tests/cases/directed_sizes.hex", vector_sizes);
-    $readmemh("tests/cases/directed_runs.hex", vector_runs);
+    $readmemh("build/eco/src/tests/cases/directed_sizes.hex", vector_sizes);
+    $readmemh("build/eco/src/tests/cases/directed_runs.hex", vector_runs);
     fill_count = int'(vector_sizes[0]);
     lookup_count = int'(vector_sizes[1]);
     if (fill_count < 0 || fill_count > MAX_FILLS || lookup_count <= 0 || lookup_count > MAX_LOOKUPS) begin
       fail($sformatf("vector sizes %0d fills, %0d lookups out of range", fill_count, lookup_count));
       return;
     end
-    $readmemh("tests/cases/directed_fills.hex", vector_fills, 0, fill_count > 0 ? fill_count - 1 : 0);
-    $readmemh("tests/cases/directed_lookups.hex", vector_lookups, 0, lookup_count - 1);
-    $readmemh("tests/cases/directed_expect.hex", vector_expect, 0, lookup_count - 1);
+    $readmemh("build/eco/src/tests/cases/directed_fills.hex", vector_fills, 0, fill_count > 0 ? fill_count - 1 : 0);
+    $readmemh("build/eco/src/tests/cases/directed_lookups.hex", vector_lookups, 0, lookup_count - 1);
+    $readmemh("build/eco/src/tests/cases/directed_expect.hex", vector_expect, 0, lookup_count - 1);
     $display("run %s: %0d fills, %0d lookups", test_name, fill_count, lookup_count);
 
     core_reset(16);
@@ -2549,6 +2613,218 @@
     wait_results();
     $display("run %s: %0d lookups compared, %0d outside the bench model's loaded data", test_name,
              lookup_count, vectors_model_skipped);
+    vectors_model_check = 1'b0;
+
+    // revision 3: older in directed cases
+    check_older_cases();
+  endtask
+
+  // Revision 3: bit 29 (older) in directed cases
+  // Run r of every slice holds 3 + r ascending fences from fence 40 r. In every slice each run
+  // is selected by a key positive in it alone (older 0) and by one also positive in an older
+  // run (older 1; run 7 has none), each key below the run's first fence (nopage 1) or at or
+  // above it (nopage 0); keys positive in no run miss. The older run is each run above in turn,
+  // in slices 2 and 3 with run 7 as well. A block that holds three of a key's four probe bits
+  // tests negative: for every level L and probe j, a key positive in run L - 1 alone has such a
+  // block in level L, so that it gives run L - 1 with older 0 (a miss for level 0). Then run
+  // 2s + 1 of slice s is retired (count 0) with its Bloom blocks left positive: it is neither
+  // selected nor counted as an older run. Every key has a Bloom block of its own, so that no
+  // other key's bits make it positive elsewhere.
+  localparam int OLDER_BASE = 40;
+  localparam int OLDER_KEYS = 80;
+
+  logic [127:0] older_key [4][OLDER_KEYS];
+  logic [5:0] older_expect [4][OLDER_KEYS];
+  int older_keys [4];
+  bit older_block_used [4][256];
+
+  function automatic int older_count(input int run);
+    return 3 + run;
+  endfunction
+
+  // expected {hit, run, older, nopage}
+  function automatic logic [5:0] older_fields(input logic [63:0] word);
+    return {word[27], word[26:24], word[29], word[28]};
+  endfunction
+
+  // four distinct probe positions
+  function automatic bit probes_distinct(input logic [127:0] key);
+    bit distinct;
+    distinct = 1'b1;
+    for (int j = 0; j < 4 + loop_zero; j++)
+      for (int k = j + 1; k < 4 + loop_zero; k++)
+        if (key_probe(key, j) == key_probe(key, k))
+          distinct = 1'b0;
+    return distinct;
+  endfunction
+
+  // key below the first fence of a run (nopage 1), or equal to a fence, above one or above all
+  // (nopage 0), of the slice and in a Bloom block that no other key of these cases uses
+  function automatic logic [127:0] older_new_key(input int slice, input int run, input bit nopage, input int variant,
+                                                 input bit distinct);
+    logic [127:0] key;
+    int kind;
+    int tries;
+    bit unfit;
+    tries = 0;
+    kind = nopage ? 3 : (variant % 3 == 0 ? 0 : (variant % 3 == 1 ? 1 : 4));
+    do begin
+      key = key_in_run(slice, OLDER_BASE * run, older_count(run), kind);
+      unfit = older_block_used[slice][key_block(key)] || key_slice(key) != 2'(slice) || (distinct && !probes_distinct(key));
+      tries++;
+    end while (unfit && tries < 1000 + loop_zero);
+    if (unfit)
+      fail($sformatf("bench: no key of slice %0d near run %0d in a free Bloom block", slice, run));
+    older_block_used[slice][key_block(key)] = 1'b1;
+    return key;
+  endfunction
+
+  // plan a key positive in the levels of positive, whose result selects run (a miss for hit 0)
+  task automatic older_plan(input int slice, input int run, input bit nopage, input int variant,
+                            input logic [7:0] positive, input bit hit, input bit older);
+    logic [127:0] key;
+    key = older_new_key(slice, run, nopage, variant, 1'b0);
+    plan_key(key, 8'hFF, positive);
+    older_key[slice][older_keys[slice]] = key;
+    older_expect[slice][older_keys[slice]] = hit ? {1'b1, 3'(run), older, nopage} : 6'b0;
+    older_keys[slice]++;
+  endtask
+
+  // plan a key positive in run level - 1 alone, with probe bit j of its block in level cleared
+  task automatic older_plan_near_miss(input int slice, input int level, input int probe);
+    logic [127:0] key;
+    logic [7:0] block;
+    int run;
+    bit nopage;
+    run = level > 0 ? level - 1 : 0;
+    nopage = probe[0];
+    key = older_new_key(slice, run, nopage, 1 + probe / 2, 1'b1);
+    block = key_block(key);
+    plan_key(key, 8'hFF, level > 0 ? 8'd1 << run : 8'h00);
+    bloom_plan[slice][level][block] = bloom_with_key(64'h0, key) & ~(64'h1 << key_probe(key, probe));
+    bloom_dirty[slice][level][block] = 1'b1;
+    older_key[slice][older_keys[slice]] = key;
+    older_expect[slice][older_keys[slice]] = level > 0 ? {1'b1, 3'(run), 1'b0, nopage} : 6'b0;
+    older_keys[slice]++;
+  endtask
+
+  // every key planned from older_first on, each lookup alone in the block, its fields checked as planned
+  int older_first [4];
+
+  task automatic older_isolated(input string phase);
+    logic [63:0] word;
+    for (int s = 0; s < 4 + loop_zero; s++)
+      for (int k = older_first[s]; k < older_keys[s]; k++) begin
+        word = ref_model.result(older_key[s][k], 16'h0, 8'h0, 1'b0);
+        if (older_fields(word) !== older_expect[s][k])
+          fail($sformatf("bench: %s key %0d of slice %0d gives %s in the bench model, planned {hit, run, older, nopage} %b",
+                         phase, k, s, describe(word), older_expect[s][k]));
+        isolated_lookup(older_key[s][k]);
+        if (older_fields(result_last) !== older_expect[s][k] || result_last[49:48] !== 2'(s))
+          fail($sformatf("%s: slice %0d key %0d gave %s, expected hit %0d run %0d older %0d nopage %0d", phase, s, k,
+                         describe(result_last), older_expect[s][k][5], older_expect[s][k][4:2],
+                         older_expect[s][k][1], older_expect[s][k][0]));
+      end
+  endtask
+
+  task automatic check_older_cases();
+    int seen_before [4][8][2][2];
+    int misses_before [4];
+    int above;
+    int reached;
+    int retired;
+    logic [7:0] positive;
+
+    $display("run %s: older (bit 29) in every run of every slice, loading fences and Bloom blocks", test_name);
+    seen_before = older_seen;
+    misses_before = miss_seen;
+    for (int s = 0; s < 4 + loop_zero; s++) begin
+      older_keys[s] = 0;
+      older_first[s] = 0;
+      for (int b = 0; b < 256 + loop_zero; b++)
+        older_block_used[s][b] = 1'b0;
+      for (int r = 0; r < 8 + loop_zero; r++) begin
+        load_fences(s, OLDER_BASE * r, older_count(r));
+        program_run(s, r, OLDER_BASE * r, older_count(r));
+      end
+    end
+
+    // every run selected with and without an older positive run, below and at its fences
+    for (int s = 0; s < 4 + loop_zero; s++) begin
+      for (int r = 0; r < 8 + loop_zero; r++)
+        for (int n = 0; n < 2 + loop_zero; n++) begin
+          older_plan(s, r, n[0], s + r, 8'd1 << r, 1'b1, 1'b0);
+          if (r < 7) begin
+            above = r + 1 + (2 * s + n) % (7 - r);
+            positive = (8'd1 << r) | (8'd1 << above);
+            if (s >= 2)
+              positive = positive | 8'h80;
+            older_plan(s, r, n[0], s + r + 1, positive, 1'b1, 1'b1);
+          end
+        end
+      for (int k = 0; k < 3 + loop_zero; k++)
+        older_plan(s, k, 1'b0, k, 8'h00, 1'b0, 1'b0);
+      for (int level = 0; level < 8 + loop_zero; level++)
+        for (int j = 0; j < 4 + loop_zero; j++)
+          older_plan_near_miss(s, level, j);
+    end
+    send_bloom();
+    wait_fills();
+    older_isolated("older, all runs on");
+
+    // run 2s + 1 of slice s retired with its Bloom blocks positive
+    $display("run %s: older with a retired run in every slice", test_name);
+    for (int s = 0; s < 4 + loop_zero; s++) begin
+      retired = 2 * s + 1;
+      program_run(s, retired, OLDER_BASE * retired, 0);
+    end
+    for (int s = 0; s < 4 + loop_zero; s++) begin
+      retired = 2 * s + 1;
+      older_first[s] = older_keys[s];
+      for (int n = 0; n < 2 + loop_zero; n++) begin
+        // the retired run just above the selected one is not older, and alone it misses
+        older_plan(s, retired - 1, n[0], n, (8'd3 << (retired - 1)), 1'b1, 1'b0);
+        older_plan(s, retired, 1'b0, n, 8'd1 << retired, 1'b0, 1'b0);
+        if (retired < 7) begin
+          // an enabled run beyond the retired one is older; a retired run below the selected one is skipped
+          older_plan(s, retired - 1, n[0], n + 1, (8'd3 << (retired - 1)) | 8'h80, 1'b1, 1'b1);
+          older_plan(s, retired + 1, n[0], n + 2, 8'd3 << retired, 1'b1, 1'b0);
+        end else begin
+          // slice 3 retires run 7: runs 5 and 6 give older 1, run 4 with run 7 alone above it older 0
+          older_plan(s, 5, n[0], n + 1, 8'hE0, 1'b1, 1'b1);
+          older_plan(s, 4, n[0], n + 2, 8'h90, 1'b1, 1'b0);
+        end
+      end
+    end
+    send_bloom();
+    wait_fills();
+    older_isolated("older with a retired run");
+
+    // every key again, streamed with result_ready at random, so that results wait at the port
+    $display("run %s: older cases streamed, result_ready 40%%", test_name);
+    result_ready_percent = 40;
+    for (int k = 0; k < OLDER_KEYS + loop_zero; k++)
+      for (int s = 0; s < 4 + loop_zero; s++)
+        if (k < older_keys[s])
+          send_lookup(older_key[s][(k * 7) % older_keys[s]]);
+    wait_results();
+    result_ready_percent = 100;
+
+    // each case reached at the result port in every slice
+    reached = 0;
+    for (int s = 0; s < 4 + loop_zero; s++) begin
+      if (miss_seen[s] == misses_before[s])
+        fail($sformatf("older cases: no miss of slice %0d taken", s));
+      for (int r = 0; r < 8 + loop_zero; r++)
+        for (int o = 0; o < (r < 7 ? 2 : 1) + loop_zero; o++)
+          for (int n = 0; n < 2 + loop_zero; n++)
+            if (older_seen[s][r][o][n] == seen_before[s][r][o][n])
+              fail($sformatf("older cases: no result of slice %0d with run %0d, older %0d, nopage %0d taken", s, r, o, n));
+            else
+              reached++;
+    end
+    $display("run %s: older cases, %0d of 120 (slice, run, older, nopage) cases and misses of all 4 slices reached, %0d keys",
+             test_name, reached, older_keys[0] + older_keys[1] + older_keys[2] + older_keys[3]);
   endtask
 
   // Compare: eight irregular runs in every slice, fences set on chosen bit positions
@@ -3511,8 +3787,8 @@
     scan_clock_read(12'h000, data, response, answered);
     if (!answered)
       fail("no AXI4-Lite response on scan_clk in scan mode");
-    else if (data !== 32'h1FE0_0002 || response !== 2'b00)
-      fail($sformatf("ID read on scan_clk gave %h response %b, expected 1fe00002", data, response));
+    else if (data !== ID_REVISION_3 || response !== 2'b00)
+      fail($sformatf("ID read on scan_clk gave %h response %b, expected %h", data, response, ID_REVISION_3));
     else
       $display("run %s: ID %h read on scan_clk", test_name, data);
 
@@ -3528,8 +3804,14 @@
       axi_reset(8);
     join
     wait_cycles(16);
-    axi_expect_read(12'h000, 32'h1FE0_0002, 2'b00);
+    expect_id(0);
+    expect_id(1);
     axi_expect_read(run_address(2, 6), 32'h0, 2'b00);
+    $display("run %s: ID %h read %0d times with AR offered in axi_clk phase 0, %0d times in phase 1", test_name,
+             ID_REVISION_3, id_reads[0], id_reads[1]);
+    if (id_reads[0] < 3 || id_reads[1] < 3)
+      fail($sformatf("ID read %0d times in axi_clk phase 0 and %0d in phase 1, three of each planned", id_reads[0],
+                     id_reads[1]));
   endtask
 
 
diff -ru a/tb/ipe_tb_ref_pkg.sv b/tb/ipe_tb_ref_pkg.sv
--- a/tb/ipe_tb_ref_pkg.sv
+++ b/tb/ipe_tb_ref_pkg.sv
@@ -97,12 +97,25 @@
     return {7'b0, count, 6'b0, base};
   endfunction
 
+  // revision 3: bit 29 is older, bits 31:30 and 63:50 stay 0
   function automatic logic [63:0] result_word(input logic [15:0] tag, input logic [7:0] page,
                                               input logic [2:0] run, input logic hit,
-                                              input logic nopage, input logic [7:0] mask,
+                                              input logic nopage, input logic older,
+                                              input logic [7:0] mask,
                                               input logic [7:0] seq, input logic [1:0] slice);
     /*verilator no_inline_task*/
-    return {14'b0, slice, seq, mask, 3'b0, nopage, hit, run, page, tag};
+    return {14'b0, slice, seq, mask, 2'b0, older, nopage, hit, run, page, tag};
+  endfunction
+
+  // older: a bit of mask above bit run is 1, so an older run is also positive
+  function automatic logic older_of(input logic [7:0] mask, input logic [2:0] run);
+    /*verilator no_inline_task*/
+    logic older;
+    older = 1'b0;
+    for (int r = 0; r < 8; r++)
+      if (r > int'(run) && mask[r])
+        older = 1'b1;
+    return older;
   endfunction
 
   // expected result of one lookup, with the answers it may give
@@ -228,7 +241,7 @@
         page = nopage ? 8'd0 : 8'(low - 1);
       end
 
-      return result_word(tag, page, run, hit, nopage, mask, seq, slice);
+      return result_word(tag, page, run, hit, nopage, older_of(mask, run), mask, seq, slice);
     endfunction
 
   endclass
