--- a/design.json
+++ b/design.json
@@ -44,7 +44,8 @@
       "+test=parity +sram_random",
       "+test=core_reset",
       "+test=axi_reset",
-      "+test=axi"
+      "+test=axi",
+      "+test=errlog"
     ]
   },
   "spec": "doc/spec.rst",
--- a/model/lpm_model_pkg.sv
+++ b/model/lpm_model_pkg.sv
@@ -276,6 +276,61 @@
     logic [38:0] result_known[8];
   } update_t;
 
+  typedef struct {
+    bit valid;
+    bit more;
+    int mem;
+    int addr;
+    logic [7:0] tag;
+    bit update;
+    int count;
+  } log_t;
+
+  function automatic log_t empty_log();
+    log_t log;
+    log.valid = 1'b0;
+    log.more = 1'b0;
+    log.mem = 0;
+    log.addr = 0;
+    log.tag = '0;
+    log.update = 1'b0;
+    log.count = 0;
+    return log;
+  endfunction
+
+  // an update's event carries no tag
+  function automatic log_t logged(log_t log, int mem, int addr, logic [7:0] tag, bit update);
+    if (!log.valid) begin
+      log.valid = 1'b1;
+      log.mem = mem;
+      log.addr = addr;
+      log.tag = update ? 8'd0 : tag;
+      log.update = update;
+    end else
+      log.more = 1'b1;
+    if (log.count < 16'hffff)
+      log.count++;
+    return log;
+  endfunction
+
+  function automatic logic [31:0] log_word(log_t log);
+    logic [31:0] word = '0;
+    word[31] = log.valid;
+    word[30] = log.more;
+    if (log.valid) begin
+      word[27:20] = log.tag;
+      word[19] = log.update;
+      word[18:16] = log.mem[2:0];
+      word[11:0] = log.addr[11:0];
+    end
+    return word;
+  endfunction
+
+  // While the log is empty, bits 29:19 read 0 and the memory id and address are not defined.
+  function automatic logic [31:0] log_mask(log_t log);
+    return log.valid ? 32'hffff_0fff : 32'hfff8_0000;
+  endfunction
+
   function automatic update_t empty_update();
     update_t u;
     u.unknown = 1'b0;
@@ -308,11 +363,11 @@
     // changes with every memory word
     int version;
 
-    bit log_valid;
-    bit log_more;
-    int log_mem;
-    int log_addr;
-    int log_count;
+    log_t log;
+
+    // Further states that the log may be in, where the ports do not tell
+    // the order of an event and a clear or of two events. Reads narrow them.
+    log_t log_choices[$];
 
     function new();
       top_keys = 31;
@@ -703,38 +758,50 @@
     // error log
 
     function void clear_log();
-      log_valid = 1'b0;
-      log_more = 1'b0;
-      log_mem = 0;
-      log_addr = 0;
-      log_count = 0;
+      log = empty_log();
+      log_choices = {};
     endfunction
 
-    function void log_event(int mem, int addr);
-      if (!log_valid) begin
-        log_valid = 1'b1;
-        log_mem = mem;
-        log_addr = addr;
-      end else
-        log_more = 1'b1;
-      if (log_count < 16'hffff)
-        log_count++;
+    function void log_event(int mem, int addr, logic [7:0] tag, bit update);
+      log = logged(log, mem, addr, tag, update);
+      foreach (log_choices[i])
+        log_choices[i] = logged(log_choices[i], mem, addr, tag, update);
+    endfunction
+
+    function void add_choice(log_t choice);
+      log_choices.push_back(choice);
     endfunction
 
     function logic [31:0] errlog_word();
-      logic [31:0] word = '0;
-      word[31] = log_valid;
-      word[30] = log_more;
-      if (log_valid) begin
-        word[18:16] = log_mem[2:0];
-        word[11:0] = log_addr[11:0];
-      end
-      return word;
+      return log_word(log);
     endfunction
 
-    // fields that the log leaves undefined while it is empty
     function logic [31:0] errlog_mask();
-      return log_valid ? 32'hc007_0fff : 32'hc000_0000;
+      return log_mask(log);
+    endfunction
+
+    // keeps the states that agree with a read of ERRLOG or ERRCOUNT, and
+    // keeps all of them when none does
+    function bit settle_log(logic [31:0] data, bit count_read);
+      log_t states[$];
+      log_t kept[$];
+      states.push_back(log);
+      foreach (log_choices[i])
+        states.push_back(log_choices[i]);
+      foreach (states[i]) begin
+        bit agrees;
+        if (count_read)
+          agrees = data[15:0] == states[i].count[15:0];
+        else
+          agrees = ((data ^ log_word(states[i])) & log_mask(states[i])) == 0;
+        if (agrees)
+          kept.push_back(states[i]);
+      end
+      if (kept.size() == 0)
+        return 1'b0;
+      log = kept.pop_front();
+      log_choices = kept;
+      return 1'b1;
     endfunction
 
   endclass
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -2,7 +2,7 @@
 BENCH_DIR ?= build/tb
 BENCH_BIN := $(BENCH_DIR)/obj/lpm_slice_tb
 TEST ?= workload
-TESTS := workload basic redirect window update parity core_reset axi_reset axi
+TESTS := workload basic redirect window update parity core_reset axi_reset axi errlog
 SEEDS ?= 1 2 3 4 5 6
 
 # the parity run needs SRAM contents from power-up
--- a/tb/lpm_slice_tb.sv
+++ b/tb/lpm_slice_tb.sv
@@ -290,8 +290,10 @@
       if (s_aresetn === 1'b0 && !axi_in_reset) begin
         axi_in_reset = 1'b1;
         axi_low_edge = s_edge;
-        if (op_open)
+        if (op_open) begin
           op.orphan = 1'b1;
+          orphan_event();
+        end
         if (verbose)
           $display("aresetn first sampled low at edge %0d", s_edge);
       end else if (s_aresetn === 1'b1 && axi_in_reset) begin
@@ -404,6 +406,7 @@
     bit orphan;
     bit aborted;
     bit applied;
+    bit logged;
     bit remove;
     logic [31:0] endpoint;
     int first_slot;
@@ -481,6 +484,82 @@
     return index == 0 ? LEAF : RESULT;
   endfunction
 
+  // error events
+
+  typedef struct {
+    int edge_number;
+    int mem;
+    int addr;
+    logic [7:0] tag;
+  } lookup_event_t;
+
+  lookup_event_t lookup_events[$];
+
+  function automatic void lookup_event(int mem, int addr, logic [7:0] tag);
+    lookup_event_t e;
+    e.edge_number = s_edge;
+    e.mem = mem;
+    e.addr = addr;
+    e.tag = tag;
+    lookup_events.push_back(e);
+    if (lookup_events.size() > 64)
+      void'(lookup_events.pop_front());
+    model.log_event(mem, addr, tag, 1'b0);
+  endfunction
+
+  // An update ends after its last write slot and before its response, so
+  // the ports do not order its event with the lookup events in between.
+  function automatic void update_event(int mem, int addr);
+    int earliest = op.writes_skipped ? op.last_read + 1 : op.last_read + 9;
+    lookup_event_t late[$];
+    log_t choice;
+    bit either;
+    foreach (lookup_events[i])
+      if (lookup_events[i].edge_number >= earliest)
+        late.push_back(lookup_events[i]);
+    either = late.size() > 0 && model.log.count == late.size() && model.log_choices.size() == 0;
+    model.log_event(mem, addr, 8'd0, 1'b1);
+    if (either) begin
+      choice = logged(empty_log(), mem, addr, 8'd0, 1'b1);
+      foreach (late[i])
+        choice = logged(choice, late[i].mem, late[i].addr, late[i].tag, 1'b0);
+      model.add_choice(choice);
+    end
+  endfunction
+
+  // An update that the core holds when an AXI reset comes is finished with
+  // no response, and one that fails on parity still logs its event.
+  function automatic void orphan_event();
+    if (op_open && op.orphan && !op.logged && op.kind == OP_UPDATE && !op.aborted && op.slots >= 4
+        && op.plan.codes == 8'h10) begin
+      op.logged = 1'b1;
+      update_event(op.plan.error_mem, op.plan.error_addr);
+    end
+  endfunction
+
+  // Lookup events from the edge at which ERRCLEAR was accepted to its
+  // response may come before or after the clear.
+  int clear_accept_edge;
+  lookup_event_t clear_window[$];
+
+  function automatic void clear_log_after(int accept_edge);
+    lookup_event_t late[$];
+    foreach (lookup_events[i])
+      if (lookup_events[i].edge_number >= accept_edge)
+        late.push_back(lookup_events[i]);
+    clear_accept_edge = accept_edge;
+    clear_window = late;
+    model.clear_log();
+    foreach (late[i])
+      model.log_event(late[i].mem, late[i].addr, late[i].tag, 1'b0);
+    for (int k = 1; k <= late.size(); k++) begin
+      log_t choice = empty_log();
+      for (int i = k; i < late.size(); i++)
+        choice = logged(choice, late[i].mem, late[i].addr, late[i].tag, 1'b0);
+      model.add_choice(choice);
+    end
+  endfunction
+
   bit idle_watch;
   int idle_watch_start;
 
@@ -530,8 +609,10 @@
       end
       OP_UPDATE: begin
         if (op.slots <= 4) begin
-          if (op.slots == 4)
+          if (op.slots == 4) begin
             op.last_read = edge_number;
+            orphan_event();
+          end
         end else if (op.slots <= 8) begin
           if (op.writes_skipped || edge_number != op.last_read + op.slots + 1) begin
             lost_slot($sformatf("update slot %0d at %0d cycles after the last read slot",
@@ -663,8 +744,10 @@
         redirect_latency_max = latency > redirect_latency_max ? latency : redirect_latency_max;
       else
         latency_max = latency > latency_max ? latency : latency_max;
-      if (e.error)
-        model.log_event(e.error_mem, e.error_addr);
+      // A result presented in the cycle that ends as the core reset acts is
+      // not logged, because the log is reset at that edge.
+      if (e.error && !core_forced_low(s_edge))
+        lookup_event(e.error_mem, e.error_addr, f.tag);
       tag_busy[f.tag] = 1'b0;
       flight.delete(found);
       result_count++;
@@ -678,7 +761,7 @@
       reset_acts++;
       reset_log_word = model.errlog_word();
       reset_log_mask = model.errlog_mask();
-      reset_log_count = model.log_count;
+      reset_log_count = model.log.count;
       model.clear_log();
       if (op_open && op.kind != OP_NONE)
         decide_op();
@@ -757,12 +840,14 @@
   int last_ar_edge;
   int last_b_edge;
   int last_r_edge;
+  int last_w_edge;
 
   initial begin
     last_aw_edge = 0;
     last_ar_edge = 0;
     last_b_edge = 0;
     last_r_edge = 0;
+    last_w_edge = 0;
     b_delay = 0;
     r_delay = 0;
     w_skew = 0;
@@ -845,6 +930,7 @@
       end
       if (s_axi_wvalid && s_wready === 1'b1) begin
         data_done = 1'b1;
+        last_w_edge = s_edge;
         s_axi_wvalid <= 1'b0;
       end
       if (!address_done && !s_axi_awvalid && cycles >= w_skew) begin
@@ -998,6 +1084,7 @@
     op.orphan = 1'b0;
     op.aborted = 1'b0;
     op.applied = 1'b0;
+    op.logged = 1'b0;
     op.remove = 1'b0;
     op.endpoint = '0;
     op.first_slot = 0;
@@ -1269,8 +1356,10 @@
     axi_write(addr, data, strobe, resp, done);
 
     if (!done) begin
-      if (kind != OP_NONE)
+      if (kind != OP_NONE) begin
         op.orphan = 1'b1;
+        orphan_event();
+      end
       return;
     end
     touched = core && (down || reset_acts != acts);
@@ -1331,7 +1420,7 @@
       else if (!refused && !op.plan.codes[code])
         fail($sformatf("%s: status code %0d, expected one of %b", op_name(), code, op.plan.codes));
       else if (!refused && code == 4 && !touched)
-        model.log_event(op.plan.error_mem, op.plan.error_addr);
+        update_event(op.plan.error_mem, op.plan.error_addr);
       status_code = code;
     end
 
@@ -1341,7 +1430,7 @@
       SCRATCH: scratch_value = merge_bytes(scratch_value, data, strobe);
       ENDPOINT: endpoint_value = merge_bytes(endpoint_value, data, strobe);
       RESULT_REG: result_value = merge_bytes(result_value, data, strobe) & 32'h3ffff;
-      ERRCLEAR: model.clear_log();
+      ERRCLEAR: clear_log_after(last_aw_edge > last_w_edge ? last_aw_edge : last_w_edge);
       default:
         if (offset >= 12'h400 && stage_address(offset, mem, chunk))
           model.stage_write(mem, chunk, data, strobe);
@@ -1405,7 +1494,7 @@
         other_mask = reset_log_mask;
       end
       ERRCOUNT: begin
-        expect_data = model.log_count;
+        expect_data = model.log.count;
         mask = 32'h0000_ffff;
         other = touched;
         other_data = reset_log_count;
@@ -1422,8 +1511,11 @@
     if (!free && resp !== expect_resp)
       fail($sformatf("read of %h: response %s, expected %s%s", addr, response_name(resp), response_name(expect_resp),
                      pick(touched, $sformatf(" (core reset acted at edge %0d)", act_edge), "")));
-    else if (resp === OKAY && ((data ^ expect_data) & mask) != 0 && !(other && ((data ^ other_data) & other_mask) == 0))
+    else if (resp === OKAY && ((data ^ expect_data) & mask) != 0 && !(other && ((data ^ other_data) & other_mask) == 0)
+             && !(offset inside {ERRLOG, ERRCOUNT} && model.settle_log(data, offset == ERRCOUNT)))
       fail($sformatf("read of %h: %h, expected %h (mask %h)", addr, data, expect_data, mask));
+    else if (resp === OKAY && offset inside {ERRLOG, ERRCOUNT} && ((data ^ expect_data) & mask) == 0)
+      void'(model.settle_log(data, offset == ERRCOUNT));
   endtask
 
   task automatic check_reg(input logic [11:0] addr);
@@ -1826,7 +1918,7 @@
   endfunction
 
   // kinds: 0 no leak, 1 one leak, 2 two leaks, 3 in leaf target, 4 leak in leaf target,
-  // 5 one leak to a peer in another root row
+  // 5 one leak to a peer in another root row, 6 no leak in leaf target
   function automatic bit route_fits(route_t r, int want, int target);
     pass_t p = r.first;
     pass_t q = r.second;
@@ -1840,6 +1932,7 @@
       3: return p.leaf == target;
       4: return p.leak && !p.carried && p.leaf == target;
       5: return clean_leak && !q.leak && p.peer[9:2] != r.key.vrf[9:2];
+      6: return !p.leak && p.leaf == target;
       default: return 1'b0;
     endcase
   endfunction
@@ -2342,7 +2435,7 @@
   // that a change to the tree cannot leave the check without its event.
   task automatic address_event(key_t k, int mem, int addr);
     one_key(k);
-    if (!model.log_valid || model.log_mem != mem || model.log_addr != addr)
+    if (!model.log.valid || model.log.mem != mem || model.log.addr != addr)
       fail($sformatf("bench: vrf %0d addr %h does not log memory %0d word %h", k.vrf, k.addr, mem, addr));
     errlog_check();
     clear_errors();
@@ -2560,7 +2653,7 @@
     load_word(ROOT, 0, model.get(ROOT, 0), 1'b1);
     key_stream = 1'b1;
     key_idle_percent = 0;
-    while (model.log_count < 16'hffff)
+    while (model.log.count < 16'hffff)
       @(posedge clk);
     wait_cycles(50);
     key_stream = 1'b0;
@@ -3325,6 +3418,303 @@
     check_reg(STATUS);
   endtask
 
+  // error log fields
+
+  // Root row 200 (VRFs 800 to 803) and leaf 400 are written with bad parity,
+  // and no other key reaches them.
+  localparam logic [9:0] BAD_ROW_VRF = 10'd800;
+  localparam int BAD_LEAF = 400;
+
+  // One erroring key between clean ones, back to back, so that a tag taken a
+  // cycle early or late belongs to another key. The tags run on from tag - 2.
+  task automatic tagged_error(key_t k, logic [7:0] tag);
+    key_t keys[$];
+    keys.push_back(key_of(0));
+    keys.push_back(key_of(0));
+    keys.push_back(k);
+    keys.push_back(key_of(0));
+    keys.push_back(key_of(0));
+    next_tag = tag - 8'd2;
+    send_keys(keys);
+    drain();
+  endtask
+
+  // a redirected key followed by clean keys, whose results come on both sides of its own
+  task automatic redirect_error(key_t k, logic [7:0] tag);
+    key_t keys[$];
+    keys.push_back(k);
+    for (int i = 0; i < 12; i++)
+      keys.push_back(key_of(0));
+    next_tag = tag;
+    send_keys(keys);
+    drain();
+  endtask
+
+  task automatic expect_logged(logic [7:0] tag, bit update, string what);
+    if (!model.log.valid || model.log.tag != tag || model.log.update != update)
+      fail($sformatf("bench: %s is not logged with tag %h", what, tag));
+    errlog_check();
+  endtask
+
+  // lookup errors in every memory, with tags that set and clear each bit
+  task automatic lookup_tags();
+    logic [7:0] tags[10] = '{8'h55, 8'haa, 8'h33, 8'hcc, 8'h0f, 8'hf0, 8'h00, 8'hff, 8'h81, 8'h7e};
+    foreach (tags[i]) begin
+      key_t k;
+      int mem = i % 5;
+      int addr;
+      case (mem)
+        ROOT: begin
+          k = key_t'{BAD_ROW_VRF + 10'(i % 4), $urandom};
+          addr = 200;
+        end
+        TOP: begin
+          k = key_t'{10'd1020, 32'h8765_4321};
+          addr = 0;
+        end
+        MIDDLE: begin
+          k = key_t'{10'd0, 32'h1};
+          addr = 100;
+        end
+        LEAF: begin
+          k = key_t'{10'd2, 32'h7};
+          addr = 7;
+        end
+        default: begin
+          int leaf = -1;
+          foreach (leaf_set[j])
+            if (leaf < 0 && leaf_set[j] != 0 && find_key(6, leaf_set[j], k))
+              leaf = leaf_set[j];
+          if (leaf < 0)
+            fail("bench: no key reads a result without a leak");
+          addr = model.first_pass(k.vrf, k.addr).result_addr;
+        end
+      endcase
+      if (mem != ROOT)
+        load_word(mem, addr, model.get(mem, addr), 1'b1);
+      clear_errors();
+      tagged_error(k, tags[i]);
+      expect_logged(tags[i], 1'b0, $sformatf("lookup error in memory %0d", mem));
+
+      // a later event leaves the tag
+      tagged_error(key_t'{BAD_ROW_VRF, 32'h0}, ~tags[i]);
+      errlog_check();
+      if (mem != ROOT)
+        load_word(mem, addr, model.get(mem, addr));
+    end
+    clear_errors();
+  endtask
+
+  // an update's event has no tag, even right after a result with every tag bit set
+  task automatic update_tags();
+    clear_errors();
+    next_tag = 8'hff;
+    one_key(key_of(0));
+    run_update(BAD_LEAF, 1'b0, 32'h7777_0000, {2'd1, 16'h7});
+    expect_logged(8'h00, 1'b1, "update error");
+    tagged_error(key_t'{BAD_ROW_VRF, 32'h0}, 8'h5a);
+    errlog_check();
+    clear_errors();
+    tagged_error(key_t'{BAD_ROW_VRF, 32'h0}, 8'ha5);
+    run_update(BAD_LEAF, 1'b1, 32'd20);
+    expect_logged(8'ha5, 1'b0, "lookup error ahead of an update error");
+    clear_errors();
+  endtask
+
+  task automatic redirect_tags();
+    key_t k;
+    int word;
+    logic [9:0] peer;
+
+    // error in the first pass: a leak half with bad parity
+    k = key_of(1);
+    word = model.first_pass(k.vrf, k.addr).result_addr;
+    load_word(RESULT, word, model.get(RESULT, word), 1'b1);
+    clear_errors();
+    redirect_error(k, 8'h69);
+    expect_logged(8'h69, 1'b0, "error in the first pass of a redirected lookup");
+    load_word(RESULT, word, model.get(RESULT, word));
+
+    // error in the second pass: the peer's root row
+    k = key_of(5);
+    peer = model.first_pass(k.vrf, k.addr).peer;
+    load_word(ROOT, peer[9:2], model.get(ROOT, peer[9:2]), 1'b1);
+    clear_errors();
+    redirect_error(k, 8'h96);
+    expect_logged(8'h96, 1'b0, "error in the second pass of a redirected lookup");
+    load_word(ROOT, peer[9:2], model.get(ROOT, peer[9:2]));
+    clear_errors();
+  endtask
+
+  // One erroring key offered at d cycles after the last read slot of a
+  // failing update, for results on both sides of the update's event. Both
+  // events count, and which is logged may change only once over the sweep.
+  task automatic lookup_beside_update();
+    int last_lookup = -1000;
+    int first_update = 1000;
+    for (int d = 1; d <= 12; d++) begin
+      int offset;
+      clear_errors();
+      fork
+        run_update(BAD_LEAF, 1'b0, 32'h7777_0000, {2'd1, 16'h7});
+        begin
+          wait_slots(4);
+          wait_cycles(d - 1);
+          next_tag = 8'(8'h40 + d);
+          key_queue.push_back(key_t'{BAD_ROW_VRF, $urandom});
+        end
+      join
+      drain();
+      errlog_check();
+      offset = lookup_events[$].edge_number - op.last_read;
+      if (model.log.count != 2)
+        fail($sformatf("bench: %0d events logged beside the update, expected 2", model.log.count));
+      if (model.log.update)
+        first_update = offset < first_update ? offset : first_update;
+      else
+        last_lookup = offset > last_lookup ? offset : last_lookup;
+    end
+    $display("lookup beside a failing update: lookup logged up to %0d cycles after the last read slot, update logged from %0d",
+             last_lookup, first_update);
+    if (last_lookup < 0 || first_update >= 1000)
+      fail("bench: the sweep did not reach both sides of the update's event");
+    else if (last_lookup >= first_update)
+      fail($sformatf("update logged ahead of a lookup event %0d cycles after the last read slot, but not of one at %0d",
+                     first_update, last_lookup));
+    clear_errors();
+  endtask
+
+  // ERRCLEAR among lookup events in every cycle, so that one event meets the
+  // clear. Before it the log holds nothing, an update's event or a lookup's.
+  task automatic clear_beside_lookups();
+    logic [9:0] saved_pool[$] = vrf_pool;
+    for (int round = 0; round < 3; round++) begin
+      clear_errors();
+      if (round == 1)
+        run_update(BAD_LEAF, 1'b0, 32'h7777_0000, {2'd1, 16'h7});
+      if (round == 2)
+        tagged_error(key_t'{BAD_ROW_VRF, 32'h0}, 8'hc3);
+      errlog_check();
+      vrf_pool = '{BAD_ROW_VRF, BAD_ROW_VRF + 10'd1, BAD_ROW_VRF + 10'd2, BAD_ROW_VRF + 10'd3};
+      key_stream = 1'b1;
+      key_idle_percent = 0;
+      wait_cycles(20 + 3 * round);
+      reg_write(ERRCLEAR, 32'h1);
+      wait_cycles(10);
+      key_stream = 1'b0;
+      drain();
+      errlog_check();
+      begin
+        int first = -1;
+        bit gap = 1'b0;
+        foreach (clear_window[i]) begin
+          if (clear_window[i].edge_number != clear_accept_edge + i)
+            gap = 1'b1;
+          if (first < 0 && clear_window[i].tag == model.log.tag)
+            first = i;
+        end
+        if (clear_window.size() < 2 || gap)
+          fail($sformatf("bench: ERRCLEAR accepted at edge %0d did not meet a lookup event in every cycle up to its response",
+                         clear_accept_edge));
+        $display("ERRCLEAR among lookup events in all %0d cycles from its acceptance to its response: the log starts with the event %0d cycles after acceptance",
+                 clear_window.size(), first);
+      end
+    end
+    vrf_pool = saved_pool;
+    clear_errors();
+  endtask
+
+  // The core reset clears the log in mid-traffic, and an update that fails
+  // after the reset has acted logs nothing.
+  task automatic core_reset_tags();
+    logic [9:0] saved_pool[$] = vrf_pool;
+    clear_errors();
+    tagged_error(key_t'{BAD_ROW_VRF, 32'h0}, 8'he7);
+    errlog_check();
+    vrf_pool = '{10'd2, 10'd1020, BAD_ROW_VRF, 10'd512};
+    key_stream = 1'b1;
+    key_idle_percent = 20;
+    wait_cycles(60);
+
+    // clean keys across the reset, so that the first read after it meets no event
+    vrf_pool = '{10'd2, 10'd1020, 10'd512};
+    core_reset(5);
+    while (!(s_rst_n === 1'b1 && aclk_rise_time == $realtime))
+      @(posedge clk);
+    errlog_check();
+    vrf_pool = '{10'd2, 10'd1020, BAD_ROW_VRF, 10'd512};
+    wait_cycles(80);
+    key_stream = 1'b0;
+    drain();
+    errlog_check();
+    vrf_pool = saved_pool;
+
+    clear_errors();
+    run_update(BAD_LEAF, 1'b0, 32'h7777_0000, {2'd1, 16'h7});
+    errlog_check();
+    fork
+      run_update(BAD_LEAF, 1'b1, 32'd20);
+      begin
+        wait_slots(8);
+        core_reset(24);
+      end
+    join
+    wait_cycles(40);
+    errlog_check();
+    clear_errors();
+  endtask
+
+  // The AXI reset leaves the log, and an update that the core holds through
+  // it still logs its event.
+  task automatic axi_reset_tags();
+    clear_errors();
+    tagged_error(key_t'{BAD_ROW_VRF, 32'h0}, 8'h3c);
+    key_stream = 1'b1;
+    key_idle_percent = 10;
+    fork
+      load_word(RESULT, 8 * 20 + 3, result_word(random_half(), random_half()));
+      begin
+        wait_slots(1);
+        axi_reset(4);
+      end
+    join
+    errlog_check();
+    key_stream = 1'b0;
+    drain();
+    errlog_check();
+
+    clear_errors();
+    fork
+      run_update(BAD_LEAF, 1'b0, 32'h7777_0000, {2'd1, 16'h7});
+      begin
+        wait_slots(2);
+        axi_reset(4);
+      end
+    join
+    wait_cycles(60);
+    expect_logged(8'h00, 1'b1, "update held by the core through an AXI reset");
+    clear_errors();
+  endtask
+
+  task automatic test_errlog();
+    // nothing logged since power-up
+    errlog_check();
+
+    build_tree();
+    load_word(ROOT, 200, root_row(root_entry(1, 2, 7), root_entry(1, 2, 300), root_entry(1, 0, 0),
+                                  root_entry(1, 1, 100)), 1'b1);
+    set_leaf(BAD_LEAF, '{32'd10, 32'd20, 32'd30});
+    load_word(LEAF, BAD_LEAF, model.get(LEAF, BAD_LEAF), 1'b1);
+    clear_errors();
+    lookup_tags();
+    update_tags();
+    redirect_tags();
+    lookup_beside_update();
+    clear_beside_lookups();
+    core_reset_tags();
+    axi_reset_tags();
+  endtask
+
   // each test in a process of its own, to keep the generated functions small
   event started;
   bit known_test;
@@ -3423,5 +3813,14 @@
       finish();
     end
   end
+
+  initial begin
+    @(started);
+    if (test_name == "errlog") begin
+      known_test = 1'b1;
+      test_errlog();
+      finish();
+    end
+  end
 
 endmodule
