--- a/design.json
+++ b/design.json
@@ -45,7 +45,8 @@
       "+test=core_reset",
       "+test=axi_reset",
       "+test=axi",
-      "+test=errlog"
+      "+test=errlog",
+      "+test=reserved_kind"
     ]
   },
   "spec": "doc/spec.rst",
--- a/model/lpm_model_pkg.sv
+++ b/model/lpm_model_pkg.sv
@@ -592,7 +592,8 @@
         r.error_addr = r.result_addr;
         return r;
       end
-      if (get_bad(RESULT, r.result_addr)[half]) begin
+      // the reserved kind is reported as a parity error of its word
+      if (get_bad(RESULT, r.result_addr)[half] || result[17:16] == 2'd3) begin
         r.error = 1'b1;
         r.error_mem = RESULT;
         r.error_addr = r.result_addr;
@@ -692,6 +693,14 @@
       for (int i = 0; i < count; i++)
         if (payload[32 * i +: 32] == endpoint)
           found = i;
+
+      // an INSERT of the reserved kind is refused unless a parity error ends it first
+      if (!remove && result[17:16] == 2'd3) begin
+        u.codes = '0;
+        u.codes[u.error_mem >= 0 ? 4 : 6] = 1'b1;
+        return u;
+      end
+
       if (!remove && count == 15)
         u.codes[1] = 1'b1;
       if (!remove && found >= 0)
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -2,7 +2,7 @@
 BENCH_DIR ?= build/tb
 BENCH_BIN := $(BENCH_DIR)/obj/lpm_slice_tb
 TEST ?= workload
-TESTS := workload basic redirect window update parity core_reset axi_reset axi errlog
+TESTS := workload basic redirect window update parity core_reset axi_reset axi errlog reserved_kind
 SEEDS ?= 1 2 3 4 5 6
 
 # the parity run needs SRAM contents from power-up
--- a/tb/lpm_slice_tb.sv
+++ b/tb/lpm_slice_tb.sv
@@ -699,7 +699,7 @@
     f.due = s_edge + (f.leak ? 19 : 10);
     if (f.first.unknown)
       fail($sformatf("bench: key vrf %0d addr %h reads a word the bench never wrote", key_vrf, key_addr));
-    kind_seen[f.first.error ? 4 : (f.first.leak ? 2 : f.first.kind)]++;
+    kind_seen[f.first.kind == 3 ? 3 : (f.first.error ? 4 : (f.first.leak ? 2 : f.first.kind))]++;
     flight.push_back(f);
     accepted_count++;
     if (window_on)
@@ -1723,6 +1723,13 @@
     return keys;
   endfunction
 
+  // The core reset and error log tests read the log while keys run, so
+  // their trees hold no reserved halves, whose events would race the reads.
+  bit reserved_halves;
+
+  initial
+    reserved_halves = 1'b1;
+
   function automatic logic [18:0] random_half();
     int pick = $urandom_range(99);
     if (pick < 64)
@@ -1731,6 +1738,8 @@
       return result_half(0, $urandom_range(16'hffff));
     if (pick < 94)
       return result_half(2, int'($urandom_range(63) << 10) | int'(vrf_pool[$urandom_range(vrf_pool.size() - 1)]));
+    if (!reserved_halves)
+      return result_half(0, $urandom_range(16'hffff));
     return result_half(3, $urandom_range(16'hffff));
   endfunction
 
@@ -2946,6 +2955,7 @@
 
   task automatic test_core_reset();
     word_t saved;
+    reserved_halves = 1'b0;
     build_tree();
     reg_write(SCRATCH, 32'h5a5a_0001);
     reg_write(ENDPOINT, 32'h1234_5678);
@@ -3700,6 +3710,7 @@
     // nothing logged since power-up
     errlog_check();
 
+    reserved_halves = 1'b0;
     build_tree();
     load_word(ROOT, 200, root_row(root_entry(1, 2, 7), root_entry(1, 2, 300), root_entry(1, 0, 0),
                                   root_entry(1, 1, 100)), 1'b1);
@@ -3715,6 +3726,301 @@
     axi_reset_tags();
   endtask
 
+  // reserved result kind
+
+  // Root row 210 (VRFs 840 to 843) leads to leaves 410 to 413, which no
+  // other key reaches. Leaf 410 holds the reserved kind in results 1 and 2
+  // and next hops in results 0 and 3, every result of leaf 411 leaks to VRF
+  // 840, and leaf 412 is full.
+  localparam logic [9:0] RESERVED_VRF = 10'd840;
+  localparam int RESERVED_LEAF = 410;
+  localparam logic [17:0] RESERVED_RESULT = {2'd3, 16'h0bad};
+
+  function automatic logic [31:0] reserved_endpoint(int position);
+    return 32'(position) << 28;
+  endfunction
+
+  task automatic reserved_tree();
+    key_list_t keys = '{32'h1000_0000, 32'h2000_0000, 32'h3000_0000};
+    load_word(ROOT, 210, root_row(root_entry(1, 2, RESERVED_LEAF), root_entry(1, 2, RESERVED_LEAF + 1),
+                                  root_entry(1, 2, RESERVED_LEAF + 2), root_entry(1, 2, RESERVED_LEAF + 3)));
+    set_leaf(RESERVED_LEAF, keys);
+    load_word(RESULT, 8 * RESERVED_LEAF, result_word(result_half(1, 16'h0410), result_half(3, 16'h1111)));
+    load_word(RESULT, 8 * RESERVED_LEAF + 1, result_word(result_half(3, 16'h2222), result_half(1, 16'h0413)));
+    set_leaf(RESERVED_LEAF + 1, keys);
+    for (int k = 0; k < 2; k++)
+      load_word(RESULT, 8 * (RESERVED_LEAF + 1) + k,
+                result_word(result_half(2, RESERVED_VRF), result_half(2, RESERVED_VRF)));
+    set_leaf(RESERVED_LEAF + 2, sorted_keys(15));
+    set_leaf(RESERVED_LEAF + 3, keys);
+  endtask
+
+  // The model's log is held to the intended event too, so that a change to
+  // the tree cannot leave a check without its event.
+  task automatic expect_event(int mem, int addr, logic [7:0] tag, bit update, int count, string what);
+    if (!model.log.valid || model.log.mem != mem || model.log.addr != addr || model.log.tag != tag
+        || model.log.update != update || model.log.count != count)
+      fail($sformatf("bench: %s is not logged as memory %0d word %h tag %h with %0d events", what, mem, addr, tag, count));
+    errlog_check();
+  endtask
+
+  task automatic reserved_lookups();
+    int first_word = 8 * RESERVED_LEAF;
+    int second_word = 8 * RESERVED_LEAF + 1;
+
+    // first pass, in either half of a word
+    clear_errors();
+    tagged_error(key_t'{RESERVED_VRF, reserved_endpoint(1)}, 8'h3a);
+    expect_event(RESULT, first_word, 8'h3a, 1'b0, 1, "reserved kind in a high half");
+    clear_errors();
+    tagged_error(key_t'{RESERVED_VRF, reserved_endpoint(2) + 32'h77}, 8'hc5);
+    expect_event(RESULT, second_word, 8'hc5, 1'b0, 1, "reserved kind in a low half");
+
+    // a later event sets more and counts
+    tagged_error(key_t'{RESERVED_VRF, reserved_endpoint(1) + 32'h0fff_ffff}, 8'h50);
+    expect_event(RESULT, second_word, 8'hc5, 1'b0, 2, "reserved kind behind another");
+    check_reg(STATUS);
+    clear_errors();
+
+    // the unselected half of each word never counts, in either pass
+    one_key(key_t'{RESERVED_VRF, reserved_endpoint(0)});
+    one_key(key_t'{RESERVED_VRF, reserved_endpoint(3)});
+    one_key(key_t'{RESERVED_VRF + 10'd1, reserved_endpoint(0) + 32'h0123_4567});
+    one_key(key_t'{RESERVED_VRF + 10'd1, 32'hffff_ffff});
+    if (model.log.count != 0)
+      fail("bench: a next hop beside a reserved half is taken as an error");
+    errlog_check();
+
+    // second pass of a redirected lookup, with clean results on both sides of its own
+    redirect_error(key_t'{RESERVED_VRF + 10'd1, reserved_endpoint(1)}, 8'h5c);
+    expect_event(RESULT, first_word, 8'h5c, 1'b0, 1, "reserved kind in a second pass");
+    clear_errors();
+    redirect_error(key_t'{RESERVED_VRF + 10'd1, reserved_endpoint(2)}, 8'ha3);
+    expect_event(RESULT, second_word, 8'ha3, 1'b0, 1, "reserved kind in a second pass");
+    clear_errors();
+
+    // with a parity error in the same half it is still one event
+    load_word(RESULT, first_word, model.get(RESULT, first_word), 1'b1);
+    clear_errors();
+    tagged_error(key_t'{RESERVED_VRF, reserved_endpoint(1)}, 8'h77);
+    expect_event(RESULT, first_word, 8'h77, 1'b0, 1, "reserved kind with a parity error");
+    redirect_error(key_t'{RESERVED_VRF + 10'd1, reserved_endpoint(1)}, 8'h88);
+    expect_event(RESULT, first_word, 8'h77, 1'b0, 2, "reserved kind with a parity error");
+    load_word(RESULT, first_word, model.get(RESULT, first_word));
+    clear_errors();
+    check_reg(STATUS);
+  endtask
+
+  // Reserved halves in both passes among clean keys and leaks, back to back.
+  // Every root slot must carry a key, a redirect or a maintenance slot.
+  task automatic reserved_full_rate();
+    key_t keys[$];
+    int reserved = 0;
+    clear_errors();
+    for (int i = 0; i < 360; i++) begin
+      logic [31:0] offset = $urandom_range(32'h0fff_ffff);
+      int half = $urandom_range(1);
+      case (i % 6)
+        0: keys.push_back(key_of(0));
+        1: keys.push_back(key_t'{RESERVED_VRF, reserved_endpoint(1 + half) + offset});
+        2: keys.push_back(key_of(1));
+        3: keys.push_back(key_t'{RESERVED_VRF + 10'd1, reserved_endpoint(1 + half) + offset});
+        4: keys.push_back(key_t'{RESERVED_VRF, reserved_endpoint(3 * half) + offset});
+        default: keys.push_back(key_t'{RESERVED_VRF + 10'd1, reserved_endpoint(3 * half) + offset});
+      endcase
+      if (i % 6 == 1 || i % 6 == 3)
+        reserved++;
+    end
+
+    window_cycles = 0;
+    window_keys = 0;
+    window_redirects = 0;
+    window_maintenance = 0;
+    lost_slots = 0;
+    foreach (keys[i])
+      key_queue.push_back(keys[i]);
+    while (key_queue.size() > keys.size() - 20)
+      @(posedge clk);
+    window_on = 1'b1;
+    while (key_queue.size() > 20)
+      @(posedge clk);
+    window_on = 1'b0;
+    while (key_queue.size() > 0)
+      @(posedge clk);
+    drain();
+
+    $display("reserved kind at full rate: %0d cycles, %0d keys, %0d redirects, %0d maintenance slots, %0d lost",
+             window_cycles, window_keys, window_redirects, window_maintenance, lost_slots);
+    if (window_keys + window_redirects + window_maintenance != window_cycles || lost_slots != 0)
+      fail("root slots lost among reserved results at full rate");
+    if (model.log.count != reserved)
+      fail($sformatf("bench: %0d events expected from the reserved results at full rate, the model has %0d",
+                     reserved, model.log.count));
+    errlog_check();
+    clear_errors();
+  endtask
+
+  // The window still writes the reserved kind. Lookups accepted after its
+  // slot report it, and those before see the next hop.
+  task automatic reserved_window();
+    int word = 8 * RESERVED_LEAF + 1;
+    word_t saved = model.get(RESULT, word);
+    key_t keys[$];
+    clear_errors();
+    for (int i = 0; i < 300; i++)
+      keys.push_back(key_t'{RESERVED_VRF, reserved_endpoint(3) + 32'(i)});
+    fork
+      send_keys(keys);
+      begin
+        wait_cycles(30);
+        load_word(RESULT, word, result_word(result_half(3, 16'h2222), result_half(3, 16'h3333)));
+      end
+    join
+    drain();
+    if (model.log.count == 0 || model.log.count == keys.size())
+      fail("bench: the window write did not fall among the lookups");
+    errlog_check();
+    check_word(RESULT, word);
+    errlog_check();
+    one_key(key_t'{RESERVED_VRF + 10'd1, reserved_endpoint(3)});
+    errlog_check();
+    load_word(RESULT, word, saved);
+    clear_errors();
+  endtask
+
+  // A refused INSERT takes its eight slots, writes nothing and logs nothing.
+  task automatic reserved_insert(int leaf, logic [31:0] endpoint, string what);
+    int count = model.log.count;
+    run_update(leaf, 1'b0, endpoint, RESERVED_RESULT);
+    if (op.plan.codes != 8'h40)
+      fail($sformatf("bench: %s is not planned to end with code 6", what));
+    if (op.slots != 8 || op.writes_skipped)
+      fail($sformatf("%s took %0d slots%s", what, op.slots, pick(op.writes_skipped, " and skipped its writes", "")));
+    check_reg(STATUS);
+    if (model.log.count != count)
+      fail($sformatf("bench: %s is logged", what));
+    errlog_check();
+    check_leaf(leaf);
+  endtask
+
+  task automatic reserved_inserts();
+    int parity_leaf = RESERVED_LEAF + 3;
+    key_list_t full = leaf_keys(RESERVED_LEAF + 2);
+    logic [31:0] outside = 32'h0;
+    clear_errors();
+
+    // code 6 ahead of codes 1 and 2
+    reserved_insert(RESERVED_LEAF, 32'h2800_0000, "INSERT of the reserved kind into a leaf with room");
+    reserved_insert(RESERVED_LEAF, reserved_endpoint(2), "INSERT of the reserved kind with a duplicate endpoint");
+    if (full.size() != 15)
+      fail("bench: leaf 412 is not full");
+    while (outside inside {full})
+      outside++;
+    reserved_insert(RESERVED_LEAF + 2, outside, "INSERT of the reserved kind into a full leaf");
+    reserved_insert(RESERVED_LEAF + 2, full[7], "INSERT of the reserved kind into a full leaf with a duplicate endpoint");
+    leaf_lookups(RESERVED_VRF, RESERVED_LEAF);
+    errlog_check();
+    clear_errors();
+
+    // an INSERT of another kind then succeeds, and moves the reserved halves
+    run_update(RESERVED_LEAF, 1'b0, 32'h2800_0000, {2'd1, 16'h0428});
+    check_reg(STATUS);
+    check_leaf(RESERVED_LEAF);
+    leaf_lookups(RESERVED_VRF, RESERVED_LEAF);
+    errlog_check();
+    clear_errors();
+
+    // a parity error in the leaf or in a result in use ends it with code 4
+    load_word(LEAF, parity_leaf, model.get(LEAF, parity_leaf), 1'b1);
+    clear_errors();
+    run_update(parity_leaf, 1'b0, 32'h2800_0000, RESERVED_RESULT);
+    check_reg(STATUS);
+    expect_event(LEAF, parity_leaf, 8'h00, 1'b1, 1, "reserved INSERT into a leaf with a parity error");
+    load_word(LEAF, parity_leaf, model.get(LEAF, parity_leaf));
+    load_word(RESULT, 8 * parity_leaf + 1, model.get(RESULT, 8 * parity_leaf + 1), 1'b1);
+    run_update(parity_leaf, 1'b0, reserved_endpoint(3), RESERVED_RESULT);
+    check_reg(STATUS);
+    expect_event(LEAF, parity_leaf, 8'h00, 1'b1, 2, "reserved INSERT with a duplicate endpoint and a bad result");
+    clear_errors();
+    run_update(parity_leaf, 1'b0, 32'h2800_0000, RESERVED_RESULT);
+    check_reg(STATUS);
+    expect_event(RESULT, 8 * parity_leaf + 1, 8'h00, 1'b1, 1, "reserved INSERT with a bad result in use");
+    load_word(RESULT, 8 * parity_leaf + 1, model.get(RESULT, 8 * parity_leaf + 1));
+    check_leaf(parity_leaf);
+    clear_errors();
+  endtask
+
+  // DELETE ignores RESULT
+  task automatic reserved_deletes();
+    reg_write(RESULT_REG, {14'b0, RESERVED_RESULT});
+    run_update(RESERVED_LEAF, 1'b1, 32'h2800_0000);
+    if (!op.plan.codes[0])
+      fail("bench: DELETE with the reserved kind in RESULT is not planned to succeed");
+    check_reg(STATUS);
+    errlog_check();
+    check_leaf(RESERVED_LEAF);
+    run_update(RESERVED_LEAF, 1'b1, 32'h2800_0000);
+    check_reg(STATUS);
+    errlog_check();
+    check_reg(RESULT_REG);
+    leaf_lookups(RESERVED_VRF, RESERVED_LEAF);
+    leaf_lookups(RESERVED_VRF + 10'd1, RESERVED_LEAF + 1);
+    errlog_check();
+    clear_errors();
+  endtask
+
+  // Core resets swept over a refused INSERT. It ends with code 5 when the
+  // reset abandons it, and with code 6 when it has been decided, and writes
+  // nothing either way.
+  task automatic reserved_insert_reset();
+    logic [31:0] command = {23'h0, 9'(RESERVED_LEAF)};
+    int span;
+    int seen[8];
+    int codes[8];
+
+    foreach (seen[i])
+      seen[i] = 0;
+    foreach (codes[i])
+      codes[i] = 0;
+    reg_write(ENDPOINT, 32'h2800_0000);
+    reg_write(RESULT_REG, {14'b0, RESERVED_RESULT});
+
+    aclk_align();
+    span = s_edge;
+    reg_write(UPDATE, command);
+    span = last_b_edge - span + 2;
+    check_reg(STATUS);
+
+    for (int offset = -4; offset <= span; offset++) begin
+      reset_against(offset, reset_length(1'b0, offset), UPDATE, command);
+      seen[update_phase()]++;
+      codes[status_code]++;
+      wait_cycles(4);
+      check_reg(STATUS);
+      errlog_check();
+      check_leaf(RESERVED_LEAF);
+    end
+
+    $display("refused INSERT under core resets: %0d before its first slot, %0d in its read slots, %0d in its write slots, %0d at its last write slot or later. %0d ended with code 5 and %0d with code 6",
+             seen[0], seen[1], seen[2] + seen[3], seen[4] + seen[5] + seen[6] + seen[7], codes[5], codes[6]);
+    if (codes[5] == 0 || codes[6] == 0 || codes[5] + codes[6] != span + 5)
+      fail("bench: the resets did not leave the refused INSERT both abandoned and decided");
+    leaf_lookups(RESERVED_VRF, RESERVED_LEAF);
+    errlog_check();
+    clear_errors();
+  endtask
+
+  task automatic test_reserved_kind();
+    build_tree();
+    reserved_tree();
+    reserved_lookups();
+    reserved_full_rate();
+    reserved_window();
+    reserved_inserts();
+    reserved_deletes();
+    reserved_insert_reset();
+  endtask
+
   // each test in a process of its own, to keep the generated functions small
   event started;
   bit known_test;
@@ -3822,5 +4128,14 @@
       finish();
     end
   end
+
+  initial begin
+    @(started);
+    if (test_name == "reserved_kind") begin
+      known_test = 1'b1;
+      test_reserved_kind();
+      finish();
+    end
+  end
 
 endmodule
